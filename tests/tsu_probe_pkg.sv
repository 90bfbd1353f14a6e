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

  function automatic bit names_box_copy(string path);
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_copy") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // box copies: every read should find all four boxes of its word written since that word's last read
  int copies_registered = 0;
  longint unsigned copy_reads = 0;
  longint unsigned copy_early_reads = 0;
  string copy_early_first = "";
  longint copy_first_word_read = -1;

  function automatic void register_box_copy();
    copies_registered++;
  endfunction

  // set by the bench once the first core reset has been released; from a random start a copy may read
  // before its read valid has cleared
  bit copy_reads_judged = 1'b0;

  function automatic void note_copy_read(int address, bit complete, string where);
    if (!copy_reads_judged) begin
      return;
    end
    copy_reads++;
    if (!complete) begin
      if (copy_early_reads == 0) begin
        copy_early_first = $sformatf("word %0d of %s at cycle %0d", address, where, clock_cycle);
      end
      copy_early_reads++;
    end
    if (address % 64 == 0 && copy_first_word_read < 0) begin
      copy_first_word_read = longint'(clock_cycle);
    end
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
