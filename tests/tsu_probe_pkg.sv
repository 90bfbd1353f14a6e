package tsu_probe_pkg;

  localparam int MEMORIES = 8;

  int memories_registered = 0;
  longint unsigned write_count [MEMORIES];

  // the bench advances this on the falling edge of clk, so it is stable at every rising edge
  longint unsigned clock_cycle = 0;

  // clock_cycle of each write, per memory
  longint unsigned write_cycle [MEMORIES][$];

  function automatic int register_binlist_memory();
    int id;
    id = memories_registered;
    memories_registered++;
    if (id < MEMORIES) begin
      write_count[id] = 0;
    end
    return id;
  endfunction

  function automatic void note_binlist_write(int id);
    if (id >= 0 && id < MEMORIES) begin
      write_count[id]++;
      write_cycle[id].push_back(clock_cycle);
    end
  endfunction

  // clock gates by their place in the design, with the clock_cycle of the last edge each let through
  string gate_name [$];
  longint unsigned gate_last_open [$];

  function automatic int register_clock_gate(string name);
    gate_name.push_back(name);
    gate_last_open.push_back(0);
    return gate_name.size() - 1;
  endfunction

  function automatic void note_gate_open(int id);
    gate_last_open[id] = clock_cycle;
  endfunction

  function automatic void clear_writes();
    for (int m = 0; m < MEMORIES; m++) begin
      write_count[m] = 0;
      write_cycle[m].delete();
    end
  endfunction

endpackage
