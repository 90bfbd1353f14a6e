`timescale 1ns/1ps

module tsu_tb;

  import tsu_config::BOX_COPIES;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 65536;
  localparam int MAX_BINS = 262144;
  localparam int MAX_SEGMENTS = 4096;
  localparam int MAX_BATCHES = 65536;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_CULL = 12'h004;
  localparam logic [11:0] ADDR_SCISSOR_X = 12'h008;
  localparam logic [11:0] ADDR_SCISSOR_Y = 12'h00c;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_TRIANGLES = 12'h014;
  localparam logic [11:0] ADDR_SURVIVORS = 12'h018;
  localparam logic [11:0] ADDR_BATCHES = 12'h01c;
  localparam logic [11:0] ADDR_ID = 12'h020;

  localparam logic [31:0] CULL_DEFAULT = 32'h0000_0001;
  localparam logic [31:0] SCISSOR_DEFAULT = 32'h03ff_0000;
  localparam logic [31:0] ID_VALUE = 32'h5453_5501;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // s_vtx_tready must stay low this many clk edges after rst_n rises (the first transfer lands after 13 to 18)
  localparam int READY_MIN_EDGES = 10;

  // idle windows for the clock gates: cycles left for the logic to settle, then cycles judged
  localparam int GATE_SETTLE = 30;
  localparam int GATE_WINDOW = 50;

  localparam longint IDLE_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 4000000;

  typedef enum int {READY_ON, READY_OFF, READY_RANDOM, READY_CONSUMER} ready_mode_t;
  typedef enum int {SERVICE_LANDED, SERVICE_STATUS, SERVICE_PASS, SERVICE_FINISH} service_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic [255:0] s_vtx_tdata = '0;
  logic s_vtx_tvalid = 1'b0;
  logic s_vtx_tready;
  logic s_vtx_tlast = 1'b0;
  logic [511:0] m_rec_tdata;
  logic m_rec_tvalid;
  logic m_rec_tready = 1'b0;
  logic [63:0] m_bin_tdata;
  logic [7:0] m_bin_tkeep;
  logic [7:0] m_bin_tuser;
  logic m_bin_tlast;
  logic m_bin_tvalid;
  logic m_bin_tready = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // single subordinate on the bus
  assign hready = hreadyout;

  tsu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .s_vtx_tdata  (s_vtx_tdata),
    .s_vtx_tvalid (s_vtx_tvalid),
    .s_vtx_tready (s_vtx_tready),
    .s_vtx_tlast  (s_vtx_tlast),
    .m_rec_tdata  (m_rec_tdata),
    .m_rec_tvalid (m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .m_bin_tdata  (m_bin_tdata),
    .m_bin_tkeep  (m_bin_tkeep),
    .m_bin_tuser  (m_bin_tuser),
    .m_bin_tlast  (m_bin_tlast),
    .m_bin_tvalid (m_bin_tvalid),
    .m_bin_tready (m_bin_tready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.6779;
  real clk_drive_ns = 0.17;
  real hclk_drive_ns = 0.4;
  real hclk_phase_ns = 0.0;

  // case
  string case_name = "";
  logic [31:0] meta_mem [4];
  logic [159:0] segment_mem [MAX_SEGMENTS];
  logic [256:0] beat_mem [MAX_BEATS];
  logic [511:0] record_mem [MAX_RECORDS];
  logic [88:0] bin_mem [MAX_BINS];
  int beat_count = 0;
  int record_count = 0;
  int bin_count = 0;
  int segment_count = 0;
  int segment_first [MAX_SEGMENTS + 1];
  int record_beat [MAX_RECORDS];
  bit record_beat_unique = 1'b1;
  int record_batches = 0;
  int bin_batches = 0;
  int batch_first_record [MAX_BATCHES + 1];
  int batch_pairs [MAX_BATCHES][4];
  int batch_words [MAX_BATCHES];

  // progress
  int errors = 0;
  bit judge = 1'b0;
  longint unsigned last_progress = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  bit ready_since_release = 1'b1;
  int ready_edges_min = 1000000;
  int ready_edges_max = 0;
  int core_resets = 0;
  int valid_at_reset = 0;

  // vertex stream
  int vtx_next = 0;
  int vtx_limit = 0;
  bit vtx_enable = 1'b1;
  int vtx_gap_pct = 0;
  bit vtx_alternate = 1'b0;
  bit vtx_junk = 1'b1;
  bit vtx_handshake = 1'b0;
  int vtx_idle_edges = 0;
  longint unsigned accept_cycle [MAX_BEATS];

  // record stream
  int rec_next = 0;
  ready_mode_t rec_mode = READY_ON;
  int rec_pct = 100;
  int rec_run_max = 1;
  int rec_run_left = 0;
  bit rec_run_level = 1'b1;
  bit rec_wait = 1'b0;
  logic [511:0] rec_wait_data;
  int streak_left = 0;
  bit streak_started = 1'b0;

  // bin-list stream
  int bin_next = 0;
  int bin_batch = 0;
  ready_mode_t bin_mode = READY_ON;
  int bin_pct = 100;
  int bin_run_max = 1;
  int bin_run_left = 0;
  bit bin_run_level = 1'b1;
  bit bin_wait = 1'b0;
  logic [80:0] bin_wait_data;
  longint bin_first_valid [MAX_BATCHES];
  longint bin_last_cycle [MAX_BATCHES];

  // counters since the last core reset
  longint unsigned beats_since_reset = 0;
  longint unsigned records_since_reset = 0;
  longint unsigned batches_since_reset = 0;

  // registers as last written
  logic [31:0] shadow_cull = CULL_DEFAULT;
  logic [31:0] shadow_scissor_x = SCISSOR_DEFAULT;
  logic [31:0] shadow_scissor_y = SCISSOR_DEFAULT;

  // ahb sampling
  logic h_ready_s;
  logic h_resp_s;
  logic [31:0] h_rdata_s;
  realtime ahb_slot = -1.0;
  int ahb_request_count = 0;
  bit ahb_locked = 1'b0;
  int ahb_done_count = 0;
  bit ahb_request_write;
  logic [11:0] ahb_request_address;
  logic [2:0] ahb_request_size;
  logic [31:0] ahb_request_data;
  logic [31:0] ahb_result_data;
  bit ahb_result_error;

  // service process
  int service_request_count = 0;
  int service_done_count = 0;
  bit service_locked = 1'b0;
  service_t service_kind;
  int service_first;
  int service_stop;
  string service_where;
  bit service_stopped;

  // config run
  bit hold_for_flush = 1'b0;
  bit hold_active = 1'b0;

  // helpers

  function automatic void finish_fail();
    $display("BENCH FAIL test=%s seed=%0d errors=%0d", test_name, seed, errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0t ps] ERROR %s", $time, message);
    if (errors >= 8) begin
      finish_fail();
    end
  endfunction

  function automatic void fail_now(string message);
    errors++;
    $display("[%0t ps] ERROR %s", $time, message);
    finish_fail();
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic longint unsigned now_cycle();
    return tsu_probe_pkg::clock_cycle;
  endfunction

  function automatic string record_fields(logic [511:0] expected, logic [511:0] actual);
    string names [23] = '{"A0", "B0", "C0", "A1", "B1", "C1", "A2", "B2", "C2", "S", "M", "E", "z0", "Gx", "Gy",
                          "tx0", "tx1", "ty0", "ty1", "number", "start", "zero", "tag"};
    int low [23] = '{0, 17, 34, 67, 84, 101, 134, 151, 168, 201, 236, 254, 260, 284, 312,
                     340, 344, 348, 352, 356, 364, 365, 424};
    int high [23] = '{16, 33, 66, 83, 100, 133, 150, 167, 200, 235, 253, 259, 283, 311, 339,
                      343, 347, 351, 355, 363, 364, 423, 511};
    string result = "";
    for (int field = 0; field < 23; field++) begin
      logic [511:0] mask;
      mask = ((512'd1 << (high[field] - low[field] + 1)) - 512'd1) << low[field];
      if (((expected ^ actual) & mask) !== '0) begin
        result = {result, " ", names[field]};
      end
    end
    return result;
  endfunction

  // clock gates

  // every unit of the specification's unit table that holds gates, as the design names its instance
  localparam int UNITS = 9;
  string unit_places [UNITS] = '{"u_vtx_in.", "g_lane[", "u_merge.", "u_rec_fifo.", "u_bin_ctrl.", "g_bank[", "u_bin_out.",
                                 "u_regs.", "u_cdc."};

  // status repeats continuously through the crossing, so its gates have no idle time to judge
  localparam int STATUS_GATES = 3;
  string status_places [STATUS_GATES] = '{"u_cdc.u_status_gate.", "u_cdc.u_status_hold_gate.", "u_cdc.u_copy_gate."};

  // replay, scan, scatter, batch boundary and read-out of the banks, and the read-out unit, none of which has
  // work before the first batch closes. The controller's replay gate also serves the parity state from the
  // first admitted box on, so only the block-idle windows judge it.
  localparam int BACK_GATES = 14;
  string back_places [BACK_GATES] = '{"u_bank.u_replay_gate.", "u_bank.u_queue_gate.",
                                      BOX_COPIES ? "u_copy.u_read_gate." : "g_two_boxes.u_work_gate.",
                                      "u_bank.u_scan_gate.", "u_bank.u_pipe_gate.",
                                      "u_list.u_write_gate.", "u_bank.u_ctl_gate.", "u_bank.u_rot_gate.", "u_bank.u_used_gate.",
                                      "u_bank.u_stream_gate.", "u_bank.u_window_gate.", "u_bank.u_look_gate.",
                                      "u_list.u_read_gate.", "u_bin_out."};

  bit gates_sorted = 1'b0;
  bit gates_absent = 1'b0;
  string gate_place [];
  bit gate_status [];
  bit gate_back [];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the instance path below dut, with the escapes of a flat netlist taken out
  function automatic string place_in_design(string path);
    string place = "";
    int start = -1;
    for (int i = 0; i + 3 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    if (start < 0) begin
      return "";
    end
    for (int i = start; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        place = {place, string'(path[i])};
      end
    end
    return {place, "."};
  endfunction

  // sorts the registered gates once; a gate outside every unit, or a group with no gate, fails the run
  function automatic bit sort_gates();
    int count;
    if (gates_sorted) begin
      return 1'b1;
    end
    count = tsu_probe_pkg::gate_name.size();
    // in a gate-level simulation the clock gates are the library's cells, which register nowhere; the figure
    // below, which the sign-off goals require of the rtl bench, shows that the check ran there
    if (count == 0) begin
      if (!gates_absent) begin
        $display("NOTE no clock gate registered with tsu_probe_pkg: the clock gates are not the bench's model, and none is judged");
      end
      gates_absent = 1'b1;
      return 1'b0;
    end
    gate_place = new[count];
    gate_status = new[count];
    gate_back = new[count];
    for (int g = 0; g < count; g++) begin
      bit known = 1'b0;
      gate_place[g] = place_in_design(tsu_probe_pkg::gate_name[g]);
      foreach (unit_places[u]) begin
        if (gate_place[g].substr(0, unit_places[u].len() - 1) == unit_places[u]) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        fail_now($sformatf("clock gate %s lies in no unit that the bench knows", tsu_probe_pkg::gate_name[g]));
        return 1'b0;
      end
      gate_status[g] = 1'b0;
      gate_back[g] = 1'b0;
      foreach (status_places[p]) begin
        gate_status[g] |= contains(gate_place[g], status_places[p]);
      end
      foreach (back_places[p]) begin
        gate_back[g] |= contains(gate_place[g], back_places[p]);
      end
    end
    foreach (unit_places[u]) begin
      if (!gate_found(unit_places[u])) begin
        fail_now($sformatf("no clock gate found in %s", unit_places[u]));
        return 1'b0;
      end
    end
    foreach (status_places[p]) begin
      if (!gate_found(status_places[p])) begin
        fail_now($sformatf("no clock gate found at %s", status_places[p]));
        return 1'b0;
      end
    end
    foreach (back_places[p]) begin
      if (!gate_found(back_places[p])) begin
        fail_now($sformatf("no clock gate found at %s", back_places[p]));
        return 1'b0;
      end
    end
    $display("NOTE %0d clock gates, %0d judged in idle windows, %0d on the status crossing",
             count, count - gates_counted(gate_status), gates_counted(gate_status));
    $display("FIGURE clock_gates_judged %0d", count - gates_counted(gate_status));
    gates_sorted = 1'b1;
    return 1'b1;
  endfunction

  function automatic int gates_counted(bit flags []);
    int count = 0;
    foreach (flags[g]) begin
      count += flags[g];
    end
    return count;
  endfunction

  function automatic bit gate_found(string part);
    foreach (gate_place[g]) begin
      if (contains(gate_place[g], part)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // every judged gate must have stayed closed at each edge from cycle first on; called just after an edge
  function automatic void gates_closed_since(longint unsigned first, bit back_only, string where);
    int judged = 0;
    if (!sort_gates()) begin
      return;
    end
    if (now_cycle() <= first) begin
      fail_now($sformatf("%s: the idle window from cycle %0d to %0d is empty", where, first, now_cycle()));
      return;
    end
    foreach (gate_place[g]) begin
      if (!gate_status[g] && (gate_back[g] || !back_only)) begin
        judged++;
        if (tsu_probe_pkg::gate_last_open[g] >= first) begin
          fail($sformatf("%s: clock gate %s open at cycle %0d, inside the idle window from cycle %0d to %0d",
                         where, gate_place[g].substr(0, gate_place[g].len() - 2), tsu_probe_pkg::gate_last_open[g], first,
                         now_cycle()));
        end
      end
    end
    if (judged == 0) begin
      fail_now($sformatf("%s: no clock gate to judge", where));
    end
  endfunction

  // the whole block with no stream, bus or reset activity; status alone keeps crossing
  task automatic quiet_window(string where);
    int beats = vtx_next;
    int records = rec_next;
    int words = bin_next;
    int resets = core_resets;
    int transfers = ahb_request_count;
    longint unsigned first;
    clk_cycles(GATE_SETTLE);
    @(posedge clk);
    first = now_cycle();
    clk_cycles(GATE_WINDOW);
    #(period_ns * 0.1);
    if (vtx_next != beats || rec_next != records || bin_next != words || core_resets != resets ||
        ahb_request_count != transfers || ahb_request_count != ahb_done_count || !rst_n || !hresetn || s_vtx_tvalid) begin
      fail_now($sformatf("%s: the block was not idle in the window for its clock gates", where));
      return;
    end
    gates_closed_since(first, 1'b0, {where, ", block idle"});
  endtask

  // from the first s_vtx_tready after reset until the acceptance of the first batch's last beat
  task automatic first_batch_window();
    int last_beat;
    longint unsigned first;
    if (record_batches < 1) begin
      fail_now({"case ", case_name, " has no batch for the window before the first close"});
      return;
    end
    last_beat = record_beat[batch_first_record[1] - 1];
    do begin
      @(posedge clk);
    end while (s_vtx_tready !== 1'b1);
    first = now_cycle();
    wait (vtx_next > last_beat);
    #(period_ns * 0.1);
    if (accept_cycle[last_beat] != now_cycle()) begin
      fail_now("the window before the first close lost its last beat's acceptance");
      return;
    end
    gates_closed_since(first, 1'b1, "before the first batch closes");
  endtask

  // case loading

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    int beat;
    int batch;
    int word;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (meta_mem[i]) begin
      meta_mem[i] = '0;
    end
    foreach (segment_mem[i]) begin
      segment_mem[i] = '0;
    end
    foreach (beat_mem[i]) begin
      beat_mem[i] = '0;
    end
    foreach (record_mem[i]) begin
      record_mem[i] = '0;
    end
    foreach (bin_mem[i]) begin
      bin_mem[i] = '0;
    end
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "segment.hex"}) || !file_exists({folder, "beats.hex"}) ||
        !file_exists({folder, "records.hex"}) || !file_exists({folder, "bins.hex"})) begin
      fail_now($sformatf("case %s is incomplete: %s needs meta, segment, beats, records and bins", name, folder));
    end
    $readmemh({folder, "meta.hex"}, meta_mem);
    beat_count = int'(meta_mem[0]);
    record_count = int'(meta_mem[1]);
    bin_count = int'(meta_mem[2]);
    segment_count = int'(meta_mem[3]);
    if (beat_count > MAX_BEATS || record_count > MAX_RECORDS || bin_count > MAX_BINS || segment_count > MAX_SEGMENTS ||
        segment_count < 1) begin
      fail_now($sformatf("case %s: sizes %0d beats, %0d records, %0d words, %0d segments are out of range",
                         name, beat_count, record_count, bin_count, segment_count));
    end
    $readmemh({folder, "segment.hex"}, segment_mem);
    if (beat_count > 0) begin
      $readmemh({folder, "beats.hex"}, beat_mem);
    end
    if (record_count > 0) begin
      $readmemh({folder, "records.hex"}, record_mem);
    end
    if (bin_count > 0) begin
      $readmemh({folder, "bins.hex"}, bin_mem);
    end

    // segments
    segment_first[0] = 0;
    for (int s = 0; s < segment_count; s++) begin
      segment_first[s + 1] = segment_first[s] + int'(segment_mem[s][159:128]);
    end
    if (segment_first[segment_count] != beat_count) begin
      fail_now($sformatf("case %s: segments hold %0d beats, meta says %0d", name, segment_first[segment_count], beat_count));
    end

    // batches from the records
    record_batches = 0;
    for (int r = 0; r < record_count; r++) begin
      if (record_mem[r][364]) begin
        batch_first_record[record_batches] = r;
        record_batches++;
      end else if (r == 0) begin
        fail_now($sformatf("case %s: the first record has no batch-start bit", name));
      end
    end
    batch_first_record[record_batches] = record_count;

    // batches and pairs from the bin lists
    bin_batches = 0;
    for (int b = 0; b < MAX_BATCHES && b <= record_batches; b++) begin
      batch_pairs[b] = '{0, 0, 0, 0};
      batch_words[b] = 0;
    end
    for (int w = 0; w < bin_count; w++) begin
      if (bin_batches < MAX_BATCHES) begin
        batch_pairs[bin_batches][bin_mem[w][73:72]] += $countones(bin_mem[w][71:64]);
        batch_words[bin_batches]++;
      end
      if (bin_mem[w][88:81] != '0) begin
        fail_now($sformatf("case %s: bin-list word %0d has bits set above tlast (bit 80)", name, w));
      end
      if (bin_mem[w][80]) begin
        bin_batches++;
      end
    end
    if (bin_count > 0 && !bin_mem[bin_count - 1][80]) begin
      fail_now($sformatf("case %s: the last bin-list word has no tlast", name));
    end
    if (bin_batches != record_batches && bin_batches + 1 != record_batches) begin
      fail_now($sformatf("case %s: %0d record batches against %0d bin-list batches", name, record_batches, bin_batches));
    end

    // beat of each record, matched by tag from the end and from the start
    beat = beat_count - 1;
    for (int r = record_count - 1; r >= 0; r--) begin
      while (beat >= 0 && beat_mem[beat][255:168] != record_mem[r][511:424]) begin
        beat--;
      end
      if (beat < 0) begin
        fail_now($sformatf("case %s: record %0d has no beat with its tag", name, r));
      end
      record_beat[r] = beat;
      beat--;
    end
    record_beat_unique = 1'b1;
    beat = 0;
    for (int r = 0; r < record_count; r++) begin
      while (beat < beat_count && beat_mem[beat][255:168] != record_mem[r][511:424]) begin
        beat++;
      end
      if (beat != record_beat[r]) begin
        record_beat_unique = 1'b0;
      end
      beat++;
    end
    $display("case %s: %0d beats, %0d records, %0d bin-list words, %0d segments, %0d batches",
             name, beat_count, record_count, bin_count, segment_count, bin_batches);
  endtask

  function automatic int segment_of(int beat);
    for (int s = 0; s < segment_count; s++) begin
      if (beat < segment_first[s + 1]) begin
        return s;
      end
    end
    return segment_count;
  endfunction

  function automatic int beat_of_tag(logic [87:0] tag);
    for (int b = 0; b < beat_count; b++) begin
      if (beat_mem[b][255:168] == tag) begin
        return b;
      end
    end
    return -1;
  endfunction

  function automatic int records_of_beats(int beats);
    int count = 0;
    while (count < record_count && record_beat[count] < beats) begin
      count++;
    end
    return count;
  endfunction

  // clocks

  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_hclk();
    #(hclk_phase_ns);
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  endtask

  always @(negedge clk) begin
    tsu_probe_pkg::clock_cycle++;
  end

  always @(posedge hclk) begin
    h_ready_s = hreadyout;
    h_resp_s = hresp;
    h_rdata_s = hrdata;
  end

  // stream checks, sampled before the edge updates anything

  always @(posedge clk) begin : edge_monitor
    longint unsigned cycle;
    bit record_moved;
    cycle = tsu_probe_pkg::clock_cycle;
    record_moved = 1'b0;

    // reset window
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 4 && s_vtx_tvalid) begin
        valid_at_reset++;
      end
      if (core_low_edges >= 3) begin
        core_reset_seen = 1'b1;
        ready_since_release = 1'b0;
      end
      // the port flops clear at the third edge, so from a random start the streams are judged from the fourth
      if (core_low_edges >= 4) begin
        judge = 1'b1;
      end
    end else begin
      core_low_edges = 0;
      if (core_reset_seen) begin
        tsu_probe_pkg::copy_reads_judged = 1'b1;
      end
      if (core_high_edges < 1000000) begin
        core_high_edges++;
      end
    end

    if (judge) begin
      if ((rst_n || core_low_edges >= 4) && $isunknown({s_vtx_tready, m_rec_tvalid, m_bin_tvalid})) begin
        fail("unknown value on s_vtx_tready, m_rec_tvalid or m_bin_tvalid");
      end
      if (!rst_n && core_low_edges >= 4) begin
        if (s_vtx_tvalid && s_vtx_tready) begin
          fail($sformatf("DR-8: beat accepted %0d clk edges after rst_n fell", core_low_edges));
        end else if (s_vtx_tready) begin
          fail("s_vtx_tready high during core reset");
        end
        // a registered valid clears at the resetting edge itself
        if (m_rec_tvalid && core_low_edges >= 4) begin
          fail("m_rec_tvalid high during core reset");
        end
        if (m_bin_tvalid && core_low_edges >= 4) begin
          fail("m_bin_tvalid high during core reset");
        end
      end
      if (rst_n && core_reset_seen && !ready_since_release && s_vtx_tready) begin
        ready_since_release = 1'b1;
        if (core_high_edges < ready_edges_min) begin
          ready_edges_min = core_high_edges;
        end
        if (core_high_edges > ready_edges_max) begin
          ready_edges_max = core_high_edges;
        end
        if (core_high_edges <= READY_MIN_EDGES) begin
          fail($sformatf("DR-9: s_vtx_tready high %0d clk edges after rst_n rose, before the configuration can land",
                         core_high_edges));
        end
      end
    end

    // vertex stream
    vtx_handshake = s_vtx_tvalid && s_vtx_tready;
    if (vtx_handshake) begin
      if (vtx_next < MAX_BEATS) begin
        accept_cycle[vtx_next] = cycle;
      end
      vtx_next++;
      beats_since_reset++;
      last_progress = cycle;
      vtx_idle_edges = 0;
    end else begin
      vtx_idle_edges++;
    end

    // record stream
    if (judge) begin
      if (rec_wait && rst_n && (!m_rec_tvalid || m_rec_tdata !== rec_wait_data)) begin
        fail("record stream dropped or changed a record while m_rec_tready was low");
      end
      if (m_rec_tvalid && m_rec_tready) begin
        record_moved = 1'b1;
        last_progress = cycle;
        if (rec_next >= record_count) begin
          fail($sformatf("extra record after the %0d expected: %h", record_count, m_rec_tdata));
        end else if (m_rec_tdata !== record_mem[rec_next]) begin
          fail($sformatf("record %0d (beat %0d) differs in%s, actual tag is beat %0d's\n  expected %h\n  actual   %h", rec_next,
                         record_beat[rec_next], record_fields(record_mem[rec_next], m_rec_tdata), beat_of_tag(m_rec_tdata[511:424]),
                         record_mem[rec_next], m_rec_tdata));
        end
        rec_next++;
        records_since_reset++;
      end
      rec_wait = m_rec_tvalid && !m_rec_tready && rst_n;
      rec_wait_data = m_rec_tdata;

      // one record a cycle while a known backlog drains
      if (streak_left > 0) begin
        if (record_moved) begin
          streak_started = 1'b1;
          streak_left--;
        end else if (streak_started) begin
          fail($sformatf("DR-5: record stream paused with %0d queued records still to leave and m_rec_tready high",
                         streak_left));
          streak_left = 0;
        end
      end
    end

    // bin-list stream
    if (judge) begin
      if (bin_wait && rst_n && (!m_bin_tvalid || {m_bin_tlast, m_bin_tuser, m_bin_tkeep, m_bin_tdata} !== bin_wait_data)) begin
        fail("bin-list stream dropped or changed a word while m_bin_tready was low");
      end
      if (m_bin_tvalid && bin_batch < MAX_BATCHES && bin_first_valid[bin_batch] < 0) begin
        bin_first_valid[bin_batch] = longint'(cycle);
      end
      if (m_bin_tvalid && m_bin_tready) begin
        last_progress = cycle;
        if (bin_next >= bin_count) begin
          fail($sformatf("extra bin-list word after the %0d expected: tlast %b tile %0d keep %b data %h",
                         bin_count, m_bin_tlast, m_bin_tuser, m_bin_tkeep, m_bin_tdata));
        end else if ({m_bin_tlast, m_bin_tuser, m_bin_tkeep, m_bin_tdata} !== bin_mem[bin_next][80:0]) begin
          fail($sformatf("bin-list word %0d: expected tlast %b tile %0d keep %b data %h, actual tlast %b tile %0d keep %b data %h",
                         bin_next, bin_mem[bin_next][80], bin_mem[bin_next][79:72], bin_mem[bin_next][71:64],
                         bin_mem[bin_next][63:0], m_bin_tlast, m_bin_tuser, m_bin_tkeep, m_bin_tdata));
        end
        bin_next++;
        if (m_bin_tlast) begin
          if (bin_batch < MAX_BATCHES) begin
            bin_last_cycle[bin_batch] = longint'(cycle);
          end
          bin_batch++;
          batches_since_reset++;
        end
      end
      bin_wait = m_bin_tvalid && !m_bin_tready && rst_n;
      bin_wait_data = {m_bin_tlast, m_bin_tuser, m_bin_tkeep, m_bin_tdata};
    end
  end

  // drivers, a quarter period after each edge

  task automatic drive_vertex();
    bit offer;
    if (vtx_next >= vtx_limit || vtx_next >= beat_count) begin
      offer = 1'b0;
    end else if (s_vtx_tvalid && !vtx_handshake) begin
      offer = 1'b1;
    end else begin
      offer = vtx_enable;
      if (vtx_alternate && vtx_handshake) begin
        offer = 1'b0;
      end
      if (offer && vtx_gap_pct > 0 && $urandom_range(99) < vtx_gap_pct) begin
        offer = 1'b0;
      end
    end
    s_vtx_tvalid = offer;
    if (offer) begin
      {s_vtx_tlast, s_vtx_tdata} = beat_mem[vtx_next];
    end else if (vtx_junk) begin
      s_vtx_tlast = 1'($urandom);
      for (int i = 0; i < 8; i++) begin
        s_vtx_tdata[32 * i +: 32] = $urandom;
      end
    end
  endtask

  function automatic bit random_level(int percent, int run_max, ref int run_left, ref bit level);
    if (run_left <= 0) begin
      level = ($urandom_range(99) < percent);
      run_left = random_range(1, run_max);
    end
    run_left--;
    return level;
  endfunction

  task automatic drive_ready();
    case (rec_mode)
      READY_ON: m_rec_tready = 1'b1;
      READY_OFF: m_rec_tready = 1'b0;
      default: m_rec_tready = random_level(rec_pct, rec_run_max, rec_run_left, rec_run_level);
    endcase
    case (bin_mode)
      READY_ON: m_bin_tready = 1'b1;
      READY_OFF: m_bin_tready = 1'b0;
      READY_CONSUMER: begin
        // the consumer takes a batch's list only once it holds every record that the list names
        if (bin_batch < record_batches) begin
          m_bin_tready = (rec_next >= batch_first_record[bin_batch + 1]);
        end else begin
          m_bin_tready = 1'b1;
        end
      end
      default: m_bin_tready = random_level(bin_pct, bin_run_max, bin_run_left, bin_run_level);
    endcase
  endtask

  task automatic run_drivers();
    forever begin
      @(posedge clk);
      #(clk_drive_ns);
      drive_vertex();
      drive_ready();
    end
  endtask

  task automatic run_watchdog();
    forever begin
      repeat (1024) @(posedge clk);
      if (now_cycle() - last_progress > IDLE_LIMIT) begin
        $display("beats %0d of %0d (offered up to %0d), records %0d of %0d, words %0d of %0d, tvalid %b tready %b, rec valid %b ready %b, bin valid %b ready %b",
                 vtx_next, beat_count, vtx_limit, rec_next, record_count, bin_next, bin_count, s_vtx_tvalid, s_vtx_tready,
                 m_rec_tvalid, m_rec_tready, m_bin_tvalid, m_bin_tready);
        fail_now($sformatf("watchdog: no transfer on any stream or bus for %0d clk cycles (test %s)", IDLE_LIMIT, test_name));
      end
      if (now_cycle() > CYCLE_LIMIT) begin
        fail_now($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, CYCLE_LIMIT));
      end
    end
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ahb-lite master

  task automatic ahb_next_slot();
    @(posedge hclk);
    #(hclk_drive_ns);
    ahb_slot = $realtime;
  endtask

  task automatic ahb_sync();
    if ($realtime != ahb_slot) begin
      ahb_next_slot();
    end
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    haddr = 12'($urandom);
    hsize = 3'd2;
  endtask

  task automatic ahb_address(bit write, logic [11:0] address, logic [2:0] size);
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    haddr = address;
    hsize = size;
  endtask

  // checks the response of the data phase that ends at the next edge; okay unless the two-cycle error appears
  task automatic ahb_response(output logic [31:0] read_data, output bit error);
    ahb_next_slot();
    if (h_ready_s === 1'b1) begin
      error = 1'b0;
      read_data = h_rdata_s;
      if (h_resp_s !== 1'b0) begin
        fail("AHB: hresp high with hreadyout high in the first data-phase cycle");
        error = 1'b1;
      end
    end else begin
      error = 1'b1;
      read_data = 'x;
      if (h_resp_s !== 1'b1) begin
        fail("AHB: wait state without ERROR (every OKAY transfer has no wait state)");
      end
      ahb_idle();
      ahb_next_slot();
      if (h_ready_s !== 1'b1 || h_resp_s !== 1'b1) begin
        fail("AHB: ERROR response is not two cycles (hresp high, hreadyout low then high)");
      end
    end
    last_progress = now_cycle();
  endtask

  // transfers run in their own process, so that each call site stays small
  task automatic run_ahb_engine();
    logic [31:0] read_data;
    bit error;
    forever begin
      wait (ahb_request_count != ahb_done_count);
      ahb_sync();
      ahb_address(ahb_request_write, ahb_request_address, ahb_request_size);
      ahb_next_slot();
      ahb_idle();
      hwdata = ahb_request_write ? ahb_request_data : $urandom;
      ahb_response(read_data, error);
      hwdata = $urandom;
      ahb_result_data = read_data;
      ahb_result_error = error;
      ahb_done_count++;
    end
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    wait (!ahb_locked);
    ahb_locked = 1'b1;
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_size = size;
    ahb_request_data = write_data;
    ahb_request_count++;
    wait (ahb_done_count == ahb_request_count);
    read_data = ahb_result_data;
    error = ahb_result_error;
    ahb_locked = 1'b0;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error);
    if (error) begin
      fail($sformatf("AHB: write of %h to %h answered ERROR", data, address));
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 3'd2, '0, data, error);
    if (error) begin
      fail($sformatf("AHB: read of %h answered ERROR", address));
    end
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("AHB: %s at %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic ahb_expect_error(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(write, address, size, data, unused, error);
    if (!error) begin
      fail($sformatf("AHB: %s of size %0d at %h was not answered ERROR", write ? "write" : "read", size, address));
    end
  endtask

  // pass-level work runs in one process of its own, for the same reason

  task automatic request_service(service_t kind, int first, int stop, string where);
    int ticket;
    wait (!service_locked);
    service_locked = 1'b1;
    service_kind = kind;
    service_first = first;
    service_stop = stop;
    service_where = where;
    service_request_count++;
    ticket = service_request_count;
    wait (service_done_count == ticket);
    service_locked = 1'b0;
  endtask

  // registers and configuration

  task automatic wait_config_landed();
    request_service(SERVICE_LANDED, 0, 0, "");
  endtask

  task automatic config_landed_body();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[0] === 1'b0) begin
        return;
      end
    end
    fail_now("STATUS.CONFIG_PENDING still set after 400 reads");
  endtask

  task automatic write_registers(logic [31:0] cull, logic [31:0] scissor_x, logic [31:0] scissor_y, bit all);
    if (all || cull !== shadow_cull) begin
      ahb_write(ADDR_CULL, cull);
      shadow_cull = cull;
    end
    if (all || scissor_x !== shadow_scissor_x) begin
      ahb_write(ADDR_SCISSOR_X, scissor_x);
      shadow_scissor_x = scissor_x;
    end
    if (all || scissor_y !== shadow_scissor_y) begin
      ahb_write(ADDR_SCISSOR_Y, scissor_y);
      shadow_scissor_y = scissor_y;
    end
  endtask

  task automatic write_segment_registers(int s, bit all);
    write_registers(segment_mem[s][31:0], segment_mem[s][63:32], segment_mem[s][95:64], all);
  endtask

  function automatic bit segment_matches_shadow(int s);
    return segment_mem[s][31:0] === shadow_cull && segment_mem[s][63:32] === shadow_scissor_x &&
           segment_mem[s][95:64] === shadow_scissor_y;
  endfunction

  function automatic void shadow_defaults();
    shadow_cull = CULL_DEFAULT;
    shadow_scissor_x = SCISSOR_DEFAULT;
    shadow_scissor_y = SCISSOR_DEFAULT;
  endfunction

  // resets

  // a new pass of the case; the status counters run on until a core reset
  task automatic begin_pass(int limit);
    vtx_next = 0;
    vtx_limit = limit;
    rec_next = 0;
    bin_next = 0;
    bin_batch = 0;
    rec_wait = 1'b0;
    bin_wait = 1'b0;
    streak_left = 0;
    for (int b = 0; b < MAX_BATCHES && b <= bin_batches; b++) begin
      bin_first_valid[b] = -1;
      bin_last_cycle[b] = -1;
    end
  endtask

  task automatic restart_streams(int limit);
    begin_pass(limit);
    beats_since_reset = 0;
    records_since_reset = 0;
    batches_since_reset = 0;
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    core_resets++;
  endtask

  // releases rst_n off the clk edges; the streams restart at beat 0, offered while s_vtx_tready is still low
  task automatic core_reset_release(int limit);
    @(posedge clk);
    #(period_ns * 0.3);
    restart_streams(limit);
    rst_n = 1'b1;
  endtask

  task automatic startup_reset(bit minimum);
    ahb_idle();
    restart_streams(0);
    if (minimum) begin
      // both at their minimum length from the power-up state
      fork
        begin
          #10.0;
          rst_n = 1'b1;
        end
        begin
          ahb_next_slot();
          ahb_next_slot();
          hresetn = 1'b1;
        end
      join
    end else begin
      repeat (4) ahb_next_slot();
      hresetn = 1'b1;
      #20.0;
      rst_n = 1'b1;
    end
    core_resets++;
    shadow_defaults();
  endtask

  // hresetn low across exactly `cycles` hclk edges, then released in an hclk slot where the next access starts
  task automatic fabric_reset(int cycles);
    ahb_sync();
    ahb_idle();
    hresetn = 1'b0;
    repeat (cycles) ahb_next_slot();
    hresetn = 1'b1;
    shadow_defaults();
  endtask

  // the status copies are cleared by a fabric reset and refilled only after a request has passed the
  // two-flop synchronizer, so reads whose address phases are the two cycles after hresetn rises see zero
  task automatic status_cleared_by_fabric_reset(string where);
    logic [31:0] triangles;
    logic [31:0] survivors;
    bit error;
    ahb_sync();
    ahb_address(1'b0, ADDR_TRIANGLES, 3'd2);
    ahb_next_slot();
    ahb_address(1'b0, ADDR_SURVIVORS, 3'd2);
    ahb_response(triangles, error);
    ahb_idle();
    ahb_response(survivors, error);
    if (triangles !== 32'h0 || survivors !== 32'h0) begin
      fail($sformatf("%s: TRIANGLES and SURVIVORS read %h and %h in the first two cycles after hresetn rose, expected zero",
                     where, triangles, survivors));
    end
  endtask

  // a pass streams the case from first_beat; it stops once beat stop_beat is accepted (stop_beat < 0: never)

  task automatic wait_beats(int limit);
    bit released = 1'b0;
    int last = vtx_next;
    int stuck = 0;
    while (vtx_next < limit) begin
      @(posedge clk);
      stuck = (vtx_next == last) ? stuck + 1 : 0;
      last = vtx_next;
      if (hold_active && !released && stuck > 256) begin
        $display("NOTE front end stalled with the record stream held, releasing it (%0d records out)", rec_next);
        rec_mode = READY_ON;
        hold_active = 1'b0;
        released = 1'b1;
      end
    end
  endtask

  task automatic run_pass(int first_beat, int stop_beat, output bit stopped);
    request_service(SERVICE_PASS, first_beat, stop_beat, "");
    stopped = service_stopped;
  endtask

  task automatic run_pass_body(int first_beat, int stop_beat, output bit stopped);
    stopped = 1'b0;
    for (int s = segment_of(first_beat); s < segment_count; s++) begin
      int limit;
      write_segment_registers(s, 1'b0);
      config_landed_body();
      if (hold_for_flush && (segment_mem[s][96] || (s + 1 < segment_count && segment_mem[s + 1][96]))) begin
        rec_mode = READY_OFF;
        hold_active = 1'b1;
      end
      limit = segment_first[s + 1];
      if (stop_beat >= 0 && stop_beat < limit) begin
        limit = stop_beat + 1;
      end
      vtx_limit = limit;
      wait_beats(limit);
      if (limit != segment_first[s + 1]) begin
        stopped = 1'b1;
        return;
      end
      if (segment_mem[s][96]) begin
        ahb_write(ADDR_CTRL, 32'h1);
        config_landed_body();
        if (hold_active) begin
          rec_mode = READY_ON;
          hold_active = 1'b0;
        end
      end
    end
  endtask

  task automatic wait_outputs();
    while (rec_next < record_count || bin_next < bin_count) begin
      @(posedge clk);
    end
  endtask

  task automatic check_status(string where);
    request_service(SERVICE_STATUS, 0, 0, where);
  endtask

  task automatic check_status_body(string where);
    logic [31:0] value;
    bit open_batch;
    quiet_window(where);
    open_batch = (record_batches != bin_batches);
    ahb_read(ADDR_STATUS, value);
    if (value[31:3] !== '0 || value[0] !== 1'b0 || value[1] !== 1'b1 || (!open_batch && value[2] !== 1'b0)) begin
      fail($sformatf("%s: STATUS reads %h with the core idle and configured", where, value));
    end
    ahb_expect(ADDR_TRIANGLES, 32'(beats_since_reset), {where, ": TRIANGLES"});
    ahb_expect(ADDR_SURVIVORS, 32'(records_since_reset), {where, ": SURVIVORS"});
    ahb_expect(ADDR_BATCHES, 32'(batches_since_reset), {where, ": BATCHES"});
  endtask

  task automatic finish_pass(string where);
    request_service(SERVICE_FINISH, 0, 0, where);
  endtask

  task automatic finish_pass_body(string where);
    $display("NOTE %s: beats in, waiting for the outputs (%0d records, %0d words out)", where, rec_next, bin_next);
    wait_outputs();
    clk_cycles(300);
    check_status_body(where);
  endtask

  task automatic run_service_engine();
    bit stopped;
    forever begin
      wait (service_request_count != service_done_count);
      case (service_kind)
        SERVICE_LANDED: config_landed_body();
        SERVICE_STATUS: check_status_body(service_where);
        SERVICE_PASS: begin
          run_pass_body(service_first, service_stop, stopped);
          service_stopped = stopped;
        end
        default: finish_pass_body(service_where);
      endcase
      service_done_count++;
    end
  endtask

  task automatic full_pass(string where);
    bit stopped;
    run_pass(0, -1, stopped);
    finish_pass(where);
  endtask

  // a beat in mid-case with beats of its own segment after it, so that s_vtx_tvalid can stay high
  function automatic int pick_stop();
    for (int attempt = 0; attempt < 200; attempt++) begin
      int beat = random_range(beat_count / 8, beat_count * 3 / 4);
      int remaining = segment_first[segment_of(beat) + 1] - beat - 1;
      if (remaining >= (attempt < 100 ? 4 : 1)) begin
        return beat;
      end
    end
    fail_now($sformatf("case %s: no segment has room to stop in mid-traffic", case_name));
    return 0;
  endfunction

  // stops the case after beat `stop`, then offers the rest of its segment at full rate into the reset
  task automatic stop_in_segment(int stop);
    bit stopped;
    begin_pass(0);
    run_pass(0, stop, stopped);
    vtx_gap_pct = 0;
    vtx_limit = segment_first[segment_of(stop) + 1];
  endtask

  // bin-list writes per batch: every memory holds one parity and every batch writes 256 pairs in each bank

  task automatic scatter_windows(output bit usable, output longint first_write [], output longint last_write []);
    int order [8];
    longint first_of [8];
    int parity_of [8];
    usable = 1'b1;
    first_write = new[bin_batches];
    last_write = new[bin_batches];
    for (int m = 0; m < 8; m++) begin
      order[m] = m;
      first_of[m] = (tsu_probe_pkg::write_cycle[m].size() > 0) ? longint'(tsu_probe_pkg::write_cycle[m][0]) : 64'h7fff_ffff_ffff_ffff;
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (first_of[order[j]] < first_of[order[i]]) begin
          int keep = order[i];
          order[i] = order[j];
          order[j] = keep;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      parity_of[order[i]] = (i < 4) ? 0 : 1;
    end
    if (tsu_probe_pkg::memories_registered != 8) begin
      fail($sformatf("%0d bin-list memories registered, expected 8", tsu_probe_pkg::memories_registered));
      usable = 1'b0;
      return;
    end
    for (int m = 0; m < 8; m++) begin
      int batches_of_parity = (bin_batches + 1 - parity_of[m]) / 2;
      if (tsu_probe_pkg::write_cycle[m].size() != 256 * batches_of_parity) begin
        fail($sformatf("bin-list memory %0d (parity %0d) took %0d writes, expected 256 for each of %0d batches",
                       m, parity_of[m], tsu_probe_pkg::write_cycle[m].size(), batches_of_parity));
        usable = 1'b0;
      end
    end
    if (!usable) begin
      return;
    end
    for (int b = 0; b < bin_batches; b++) begin
      first_write[b] = 64'h7fff_ffff_ffff_ffff;
      last_write[b] = 0;
      for (int m = 0; m < 8; m++) begin
        if (parity_of[m] == b % 2) begin
          longint first = longint'(tsu_probe_pkg::write_cycle[m][256 * (b / 2)]);
          longint last = longint'(tsu_probe_pkg::write_cycle[m][256 * (b / 2) + 255]);
          if (first < first_write[b]) begin
            first_write[b] = first;
          end
          if (last > last_write[b]) begin
            last_write[b] = last;
          end
        end
      end
    end
  endtask

  function automatic bit full_batches_only();
    if (record_batches != bin_batches) begin
      fail($sformatf("case %s leaves a batch open; the figures need every batch closed", case_name));
      return 1'b0;
    end
    for (int b = 0; b < bin_batches; b++) begin
      if (batch_pairs[b][0] != 256 || batch_pairs[b][1] != 256 || batch_pairs[b][2] != 256 || batch_pairs[b][3] != 256) begin
        fail($sformatf("case %s: batch %0d has %0d, %0d, %0d and %0d pairs in the banks, the figures need 256 in each",
                       case_name, b, batch_pairs[b][0], batch_pairs[b][1], batch_pairs[b][2], batch_pairs[b][3]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // runs

  task automatic run_workload();
    longint first_write [];
    longint last_write [];
    bit usable;
    longint pairs = 0;
    longint window = 0;
    longint first_word = -1;
    int measured = 0;
    vtx_junk = 1'b0;
    startup_reset(1'b0);
    tsu_probe_pkg::clear_writes();
    fork
      first_batch_window();
    join_none
    full_pass("workload");
    if (!full_batches_only()) begin
      return;
    end
    scatter_windows(usable, first_write, last_write);
    if (!usable) begin
      return;
    end
    for (int b = 0; b < bin_batches; b++) begin
      pairs += 1024;
      window += last_write[b] - first_write[b] + 1;
      // only batches whose read-out does not wait for an earlier batch
      if (b == 0 || bin_last_cycle[b - 1] < last_write[b]) begin
        longint latency = bin_first_valid[b] - last_write[b];
        if (latency < 0) begin
          fail($sformatf("batch %0d: bin-list word valid before its last bin-list write", b));
        end
        if (latency > first_word) begin
          first_word = latency;
        end
        measured++;
      end
    end
    $display("NOTE %0d batches, %0d pairs, first word measured on %0d batches", bin_batches, pairs, measured);
    $display("FIGURE scatter_pairs_per_cycle %0.3f", real'(pairs) / real'(window));
    $display("FIGURE binlist_first_word_cycles %0d", first_word);
  endtask

  task automatic run_batch(string name);
    longint first_write [];
    longint last_write [];
    bit usable;
    longint worst = 0;
    vtx_junk = 1'b0;
    startup_reset(1'b0);
    tsu_probe_pkg::clear_writes();
    fork
      first_batch_window();
    join_none
    full_pass(name);
    if (!record_beat_unique) begin
      fail({"case ", name, ": beat tags do not identify each record's beat"});
      return;
    end
    if (!full_batches_only()) begin
      return;
    end
    scatter_windows(usable, first_write, last_write);
    if (!usable) begin
      return;
    end
    for (int b = 0; b < bin_batches; b++) begin
      int first_beat;
      longint cycles;
      if (batch_first_record[b + 1] - batch_first_record[b] != 256) begin
        fail($sformatf("case %s: batch %0d holds %0d survivors, not 256", name, b, batch_first_record[b + 1] - batch_first_record[b]));
        return;
      end
      first_beat = (b == 0) ? 0 : record_beat[batch_first_record[b] - 1] + 1;
      cycles = last_write[b] - longint'(accept_cycle[first_beat]);
      $display("NOTE batch %0d: beat %0d accepted at cycle %0d, scatter %0d to %0d, %0d cycles, %0d bin-list words",
               b, first_beat, accept_cycle[first_beat], first_write[b], last_write[b], cycles, batch_words[b]);
      if (cycles > worst) begin
        worst = cycles;
      end
    end
    // the 620-cycle bound on either figure is judged by the sign-off goals
    if (name == "batch") begin
      $display("FIGURE batch_cycles %0d", worst);
    end else begin
      $display("FIGURE %s_batch_cycles %0d", name, worst);
    end
  endtask

  task automatic backlog_episode(bit alternate, string name);
    string pace = alternate ? "beats every other cycle" : "beats at full rate";
    logic [31:0] status;
    int queued;
    longint start;
    rec_mode = READY_OFF;
    bin_mode = READY_ON;
    vtx_gap_pct = 0;
    vtx_alternate = 1'b0;
    start = now_cycle();
    while (vtx_idle_edges < 200 && vtx_next < beat_count && now_cycle() - start < 4000) begin
      @(posedge clk);
    end
    vtx_enable = 1'b0;

    // lets the back end finish so that nothing but the frozen record path holds the backlog
    clk_cycles(1500);
    ahb_read(ADDR_STATUS, status);
    if (status[2] !== 1'b1) begin
      fail($sformatf("%s: STATUS.BUSY is low with records queued (STATUS %h)", name, status));
    end
    queued = records_of_beats(vtx_next) - rec_next;
    if (queued < 16) begin
      fail($sformatf("%s: could build a backlog of only %0d records", name, queued));
    end
    $display("NOTE %s: %0d records queued behind m_rec_tready, released with %s", name, queued, pace);
    @(posedge clk);
    #(clk_drive_ns / 2.0);
    streak_started = 1'b0;
    streak_left = queued;
    vtx_alternate = alternate;
    vtx_enable = 1'b1;
    rec_mode = READY_ON;
    start = now_cycle();
    while (streak_left > 0 && now_cycle() - start < 4 * queued + 100) begin
      @(posedge clk);
    end
    if (streak_left > 0) begin
      fail($sformatf("%s: %0d queued records had not left %0d cycles after release", name, streak_left, 4 * queued + 100));
      streak_left = 0;
    end
    vtx_alternate = 1'b0;
  endtask

  task automatic set_random_backpressure(int rec_percent, int bin_percent, int gap_percent, int run_max);
    rec_mode = READY_RANDOM;
    bin_mode = READY_RANDOM;
    rec_pct = rec_percent;
    bin_pct = bin_percent;
    rec_run_max = run_max;
    bin_run_max = run_max;
    vtx_gap_pct = gap_percent;
  endtask

  task automatic hold_episodes();
    int held;
    longint start;
    if (bin_batches < 4) begin
      fail("case backpressure: needs at least four batches");
      return;
    end

    // bin lists held from the start: every record of batches 0 to 2 must still leave
    bin_mode = READY_OFF;
    rec_mode = READY_ON;
    start = now_cycle();
    while (rec_next < batch_first_record[3] && now_cycle() - start < 15000) begin
      @(posedge clk);
    end
    if (rec_next < batch_first_record[3]) begin
      fail($sformatf("DR-3: records stopped at %0d of %0d while m_bin_tready was held low", rec_next, batch_first_record[3]));
      return;
    end

    // then records held while the three bin lists leave, so that the record FIFO fills behind them
    rec_mode = READY_OFF;
    bin_mode = READY_ON;
    held = rec_next;
    start = now_cycle();
    while (bin_batch < 3 && now_cycle() - start < 15000) begin
      @(posedge clk);
    end
    if (bin_batch < 3) begin
      fail($sformatf("DR-3: bin lists stopped after %0d of 3 batches while m_rec_tready was held low", bin_batch));
      return;
    end
    clk_cycles(random_range(0, 200));
    $display("NOTE DR-3: records of batches 0 to 2 left with m_bin_tready low, then their bin lists with m_rec_tready low from record %0d (%0d records out when released)",
             held, rec_next);
    set_random_backpressure(70, 70, 20, 8);
  endtask

  task automatic run_backpressure();
    bit stopped;
    startup_reset(1'b0);
    set_random_backpressure(70, 70, 20, 8);

    // first pass: bin lists held, then records (DR-3)
    fork
      run_pass(0, -1, stopped);
      hold_episodes();
    join
    set_random_backpressure(60, 60, 30, 16);
    finish_pass("backpressure, holds");

    // second pass: a backlog drains at full rate, then with beats every other cycle
    begin_pass(0);
    set_random_backpressure(70, 70, 20, 4);
    fork
      run_pass(0, -1, stopped);
      begin
        wait (rec_next >= 8);
        backlog_episode(1'b0, "DR-5");
        set_random_backpressure(70, 70, 20, 4);
        clk_cycles(200);
        backlog_episode(1'b1, "DR-6");
        set_random_backpressure(50, 80, 40, 24);
      end
    join
    finish_pass("backpressure, backlogs");
  endtask

  task automatic run_plain(string name, bit random_bins);
    startup_reset(1'b0);
    if (random_bins) begin
      bin_mode = READY_RANDOM;
      bin_pct = 60;
      bin_run_max = 30;
    end
    full_pass(name);
  endtask

  task automatic run_config();
    startup_reset(1'b0);
    hold_for_flush = 1'b1;
    full_pass("config");
    hold_for_flush = 1'b0;
  endtask

  task automatic run_deadlock();
    int last_beat;
    // the case opens with three survivors, one-pair boxes of bank 2 at survivors 0 and 2 (DB-1)
    if (record_batches < 2 || batch_first_record[1] != 3 || batch_pairs[0][0] != 1 || batch_pairs[0][1] != 0 ||
        batch_pairs[0][2] != 2 || batch_pairs[0][3] != 0) begin
      fail_now("case deadlock does not open with two one-pair boxes of bank 2 around a box of bank 0");
    end
    last_beat = record_beat[2];
    startup_reset(1'b0);
    rec_mode = READY_RANDOM;
    rec_pct = 60;
    rec_run_max = 6;
    bin_mode = READY_CONSUMER;
    full_pass("deadlock");

    // the banks' own copies must read word 0 only after the batch has closed on survivor 2's tlast
    if (BOX_COPIES) begin
      if (tsu_probe_pkg::copy_first_word_read < 0) begin
        fail("DB-1: no bank read word 0 of its box copy");
      end else if (tsu_probe_pkg::copy_first_word_read <= longint'(accept_cycle[last_beat])) begin
        fail($sformatf("DB-1: word 0 of a box copy read at cycle %0d, before survivor 2 was accepted at cycle %0d",
                       tsu_probe_pkg::copy_first_word_read, accept_cycle[last_beat]));
      end else begin
        $display("NOTE DB-1: survivor 0 accepted at cycle %0d, survivor 2 with tlast at cycle %0d, word 0 first read at cycle %0d",
                 accept_cycle[record_beat[0]], accept_cycle[last_beat], tsu_probe_pkg::copy_first_word_read);
      end
    end
  endtask

  task automatic run_random();
    startup_reset(random_range(0, 1) == 1);
    set_random_backpressure(random_range(30, 100), random_range(30, 100), random_range(0, 60), random_range(1, 40));
    $display("NOTE ready %0d%% and %0d%%, gaps %0d%%, runs up to %0d", rec_pct, bin_pct, vtx_gap_pct, rec_run_max);
    full_pass("random");
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    logic [11:0] unmapped [12] = '{12'h024, 12'h028, 12'h03c, 12'h040, 12'h100, 12'h7fc, 12'h800, 12'h804, 12'h808,
                                    12'h80c, 12'h820, 12'hffc};
    record_count = 0;
    bin_count = 0;
    record_batches = 0;
    bin_batches = 0;
    startup_reset(1'b0);
    clk_cycles(60);
    wait_config_landed();

    // reset values
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL");
    ahb_expect(ADDR_CULL, CULL_DEFAULT, "CULL reset value");
    ahb_expect(ADDR_SCISSOR_X, SCISSOR_DEFAULT, "SCISSOR_X reset value");
    ahb_expect(ADDR_SCISSOR_Y, SCISSOR_DEFAULT, "SCISSOR_Y reset value");
    ahb_expect(ADDR_ID, ID_VALUE, "ID");
    check_status("after reset");

    // read and write, unused bits read zero
    ahb_write(ADDR_CULL, 32'h2);
    ahb_expect(ADDR_CULL, 32'h2, "CULL");
    ahb_write(ADDR_CULL, 32'hffff_ffff);
    ahb_expect(ADDR_CULL, 32'h3, "CULL");
    ahb_write(ADDR_CULL, 32'hffff_fffc);
    ahb_expect(ADDR_CULL, 32'h0, "CULL");
    ahb_write(ADDR_SCISSOR_X, 32'hffff_ffff);
    ahb_expect(ADDR_SCISSOR_X, 32'h03ff_03ff, "SCISSOR_X");
    ahb_write(ADDR_SCISSOR_X, 32'h5555_5555);
    ahb_expect(ADDR_SCISSOR_X, 32'h0155_0155, "SCISSOR_X");
    ahb_write(ADDR_SCISSOR_X, 32'haaaa_aaaa);
    ahb_expect(ADDR_SCISSOR_X, 32'h02aa_02aa, "SCISSOR_X");
    ahb_write(ADDR_SCISSOR_Y, 32'hffff_ffff);
    ahb_expect(ADDR_SCISSOR_Y, 32'h03ff_03ff, "SCISSOR_Y");
    ahb_write(ADDR_SCISSOR_Y, 32'h5555_5555);
    ahb_expect(ADDR_SCISSOR_Y, 32'h0155_0155, "SCISSOR_Y");
    ahb_write(ADDR_SCISSOR_Y, 32'haaaa_aaaa);
    ahb_expect(ADDR_SCISSOR_Y, 32'h02aa_02aa, "SCISSOR_Y");
    ahb_expect(ADDR_SCISSOR_X, 32'h02aa_02aa, "SCISSOR_X after SCISSOR_Y writes");
    ahb_expect(ADDR_CULL, 32'h0, "CULL after scissor writes");

    // CONFIG_PENDING from the write until it lands, read in the next data phase
    ahb_sync();
    ahb_address(1'b1, ADDR_SCISSOR_Y, 3'd2);
    ahb_next_slot();
    hwdata = 32'h0123_0045;
    ahb_address(1'b0, ADDR_STATUS, 3'd2);
    ahb_response(unused, error);
    ahb_idle();
    hwdata = $urandom;
    ahb_response(data, error);
    if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS.CONFIG_PENDING clear right after a register write (STATUS %h)", data));
    end
    wait_config_landed();
    ahb_expect(ADDR_SCISSOR_Y, 32'h0123_0045, "SCISSOR_Y");

    // pipelined write then read of one register, and read then write
    ahb_sync();
    ahb_address(1'b1, ADDR_CULL, 3'd2);
    ahb_next_slot();
    hwdata = 32'h1;
    ahb_address(1'b0, ADDR_CULL, 3'd2);
    ahb_response(unused, error);
    ahb_address(1'b1, ADDR_SCISSOR_X, 3'd2);
    hwdata = $urandom;
    ahb_response(data, error);
    if (data !== 32'h1) begin
      fail($sformatf("AHB: read right after a write of CULL returns %h, expected 1", data));
    end
    ahb_address(1'b0, ADDR_SCISSOR_X, 3'd2);
    hwdata = 32'h0200_0100;
    ahb_response(unused, error);
    ahb_idle();
    hwdata = $urandom;
    ahb_response(data, error);
    if (data !== 32'h0200_0100) begin
      fail($sformatf("AHB: read right after a write of SCISSOR_X returns %h, expected 02000100", data));
    end
    wait_config_landed();

    // unmapped addresses read zero and ignore writes
    foreach (unmapped[i]) begin
      ahb_expect(unmapped[i], 32'h0, "unmapped address");
      ahb_write(unmapped[i], 32'hffff_ffff);
      ahb_expect(unmapped[i], 32'h0, "unmapped address after a write");
    end
    ahb_expect(ADDR_CULL, 32'h1, "CULL after writes to unmapped addresses");
    ahb_expect(ADDR_SCISSOR_X, 32'h0200_0100, "SCISSOR_X after writes to unmapped addresses");
    ahb_expect(ADDR_SCISSOR_Y, 32'h0123_0045, "SCISSOR_Y after writes to unmapped addresses");

    // read-only registers ignore writes, CTRL reads zero
    ahb_write(ADDR_STATUS, 32'hffff_ffff);
    ahb_write(ADDR_TRIANGLES, 32'hffff_ffff);
    ahb_write(ADDR_SURVIVORS, 32'hffff_ffff);
    ahb_write(ADDR_BATCHES, 32'hffff_ffff);
    ahb_write(ADDR_ID, 32'h0);
    ahb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    check_status("after writes to read-only registers");

    // a flush with no survivor closes nothing
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL after a flush");
    wait_config_landed();
    clk_cycles(200);

    // ERROR for other sizes and misaligned addresses, and nothing changes
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_expect_error(1'b1, ADDR_CULL, 3'(size), 32'h2);
        ahb_expect_error(1'b0, ADDR_CULL, 3'(size), 32'h0);
        ahb_expect_error(1'b1, ADDR_CTRL, 3'(size), 32'h1);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect_error(1'b1, ADDR_CULL + 12'(offset), 3'd2, 32'h2);
      ahb_expect_error(1'b1, ADDR_SCISSOR_X + 12'(offset), 3'd2, 32'h0);
      ahb_expect_error(1'b0, ADDR_ID + 12'(offset), 3'd2, 32'h0);
      ahb_expect_error(1'b1, ADDR_CTRL + 12'(offset), 3'd2, 32'h1);
      ahb_expect_error(1'b1, 12'h024 + 12'(offset), 3'd2, 32'h1);
    end
    ahb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0) begin
      fail("an erroneous write of CTRL started a flush");
    end
    ahb_expect(ADDR_CULL, 32'h1, "CULL after erroneous writes");
    ahb_expect(ADDR_SCISSOR_X, 32'h0200_0100, "SCISSOR_X after erroneous writes");

    // an error directly followed by a good access
    ahb_sync();
    ahb_address(1'b1, ADDR_CULL, 3'd1);
    ahb_next_slot();
    hwdata = 32'h2;
    ahb_idle();
    ahb_next_slot();
    if (h_ready_s !== 1'b0 || h_resp_s !== 1'b1) begin
      fail("AHB: first ERROR cycle missing");
    end
    ahb_address(1'b1, ADDR_CULL, 3'd2);
    ahb_next_slot();
    if (h_ready_s !== 1'b1 || h_resp_s !== 1'b1) begin
      fail("AHB: second ERROR cycle missing");
    end
    ahb_idle();
    hwdata = 32'h3;
    ahb_response(unused, error);
    if (error) begin
      fail("AHB: write after an ERROR answered ERROR");
    end
    ahb_expect(ADDR_CULL, 32'h3, "CULL written after an ERROR");

    // idle and busy transfers and an unselected transfer change nothing
    ahb_sync();
    hsel = 1'b1;
    htrans = HTRANS_IDLE;
    hwrite = 1'b1;
    haddr = ADDR_CULL;
    ahb_next_slot();
    hwdata = 32'h0;
    htrans = HTRANS_BUSY;
    ahb_next_slot();
    if (h_ready_s !== 1'b1 || h_resp_s !== 1'b0) begin
      fail("AHB: an IDLE transfer was not answered OKAY at once");
    end
    hsel = 1'b0;
    htrans = HTRANS_NONSEQ;
    ahb_next_slot();
    if (h_ready_s !== 1'b1 || h_resp_s !== 1'b0) begin
      fail("AHB: a BUSY transfer was not answered OKAY at once");
    end
    ahb_idle();
    ahb_next_slot();
    ahb_expect(ADDR_CULL, 32'h3, "CULL after IDLE, BUSY and unselected writes");

    // core reset alone keeps the registers
    core_reset_assert();
    #30.0;
    core_reset_release(0);
    clk_cycles(40);
    ahb_expect(ADDR_CULL, 32'h3, "CULL after a core reset");
    ahb_expect(ADDR_SCISSOR_X, 32'h0200_0100, "SCISSOR_X after a core reset");
    ahb_expect(ADDR_SCISSOR_Y, 32'h0123_0045, "SCISSOR_Y after a core reset");
    wait_config_landed();
    check_status("after a core reset");

    // DR-4: a write in the first cycle after hresetn rises, then read back
    fabric_reset(2);
    ahb_write(ADDR_SCISSOR_X, 32'h0300_0020);
    ahb_expect(ADDR_SCISSOR_X, 32'h0300_0020, "DR-4: SCISSOR_X written in the first cycle after hresetn");
    ahb_expect(ADDR_CULL, CULL_DEFAULT, "CULL after a fabric reset");
    ahb_expect(ADDR_SCISSOR_Y, SCISSOR_DEFAULT, "SCISSOR_Y after a fabric reset");
    wait_config_landed();

    // a read in the first cycle after hresetn rises
    fabric_reset(3);
    ahb_expect(ADDR_SCISSOR_X, SCISSOR_DEFAULT, "SCISSOR_X read in the first cycle after hresetn");
    ahb_expect(ADDR_ID, ID_VALUE, "ID after a fabric reset");
    wait_config_landed();
    clk_cycles(40);
    check_status("after a fabric reset");
  endtask

  task automatic run_resets();
    bit stopped;
    int stop;
    logic [31:0] alternate_x;
    if (segment_mem[0][63:32] == SCISSOR_DEFAULT && segment_mem[0][95:64] == SCISSOR_DEFAULT) begin
      fail_now("case resets: segment 0 needs a scissor other than the default for the DR-9 check");
    end

    // both resets at their minimum length from the power-up state
    set_random_backpressure(75, 75, 10, 6);
    startup_reset(1'b1);
    full_pass("first pass");

    // core reset alone in mid-traffic, registers rewritten while it is asserted, beat 0 offered from the release
    stop = pick_stop();
    stop_in_segment(stop);
    clk_cycles(random_range(0, 2));
    core_reset_assert();
    write_segment_registers(0, 1'b1);
    #10.0;
    core_reset_release(segment_first[1]);
    vtx_gap_pct = 10;
    full_pass("core reset in mid-traffic");

    // fabric reset alone in mid-traffic: the core keeps its open batch, the settings return before more beats
    stop = pick_stop();
    begin_pass(0);
    run_pass(0, stop, stopped);
    clk_cycles(random_range(0, 20));
    fabric_reset(random_range(2, 5));
    status_cleared_by_fabric_reset("fabric reset in mid-traffic");
    write_segment_registers(segment_of(stop), 1'b1);
    wait_config_landed();
    ahb_expect(ADDR_CULL, shadow_cull, "CULL written after a fabric reset");
    ahb_expect(ADDR_SCISSOR_X, shadow_scissor_x, "SCISSOR_X written after a fabric reset");
    ahb_expect(ADDR_SCISSOR_Y, shadow_scissor_y, "SCISSOR_Y written after a fabric reset");
    run_pass(stop + 1, -1, stopped);
    finish_pass("fabric reset in mid-traffic");

    // both together and released together, then the registers from the first cycle
    stop = pick_stop();
    stop_in_segment(stop);
    clk_cycles(random_range(0, 2));
    ahb_sync();
    ahb_idle();
    hresetn = 1'b0;
    rst_n = 1'b0;
    core_resets++;
    repeat (6) ahb_next_slot();
    restart_streams(0);
    hresetn = 1'b1;
    rst_n = 1'b1;
    shadow_defaults();
    vtx_gap_pct = 10;
    write_segment_registers(0, 1'b1);
    wait_config_landed();
    full_pass("both resets together");

    // both asserted, hresetn released first and the registers written while the core is still in reset
    stop = pick_stop();
    stop_in_segment(stop);
    clk_cycles(random_range(0, 2));
    ahb_sync();
    ahb_idle();
    hresetn = 1'b0;
    rst_n = 1'b0;
    core_resets++;
    repeat (2) ahb_next_slot();
    hresetn = 1'b1;
    shadow_defaults();
    write_segment_registers(0, 1'b1);
    core_reset_release(segment_first[1]);
    vtx_gap_pct = 10;
    full_pass("both resets, fabric first");

    // core reset at its minimum length in mid-traffic
    stop = pick_stop();
    stop_in_segment(stop);
    core_reset_assert();
    #10.0;
    restart_streams(segment_matches_shadow(0) ? segment_first[1] : 0);
    rst_n = 1'b1;
    vtx_gap_pct = 10;
    full_pass("minimum core reset in mid-traffic");

    // minimum resets in each cycle of a configuration transfer, which carries segment 0's SCISSOR_X
    alternate_x = (segment_mem[0][63:32] == 32'h0) ? 32'h03ff_03ff : 32'h0;
    for (int delay = 0; delay < 18; delay++) begin
      write_segment_registers(0, 1'b0);
      ahb_write(ADDR_SCISSOR_X, alternate_x);
      wait_config_landed();
      ahb_write(ADDR_SCISSOR_X, segment_mem[0][63:32]);
      clk_cycles(delay);
      core_reset_assert();
      #10.0;
      restart_streams(segment_first[1]);
      rst_n = 1'b1;
      full_pass($sformatf("minimum core reset %0d clk cycles into a transfer", delay));
    end
    for (int delay = 0; delay < 6; delay++) begin
      ahb_write(ADDR_SCISSOR_X, alternate_x);
      wait_config_landed();
      ahb_write(ADDR_SCISSOR_X, segment_mem[0][63:32]);
      repeat (delay) ahb_next_slot();
      fabric_reset(2);
      status_cleared_by_fabric_reset($sformatf("minimum fabric reset %0d hclk cycles into a transfer", delay));
      write_segment_registers(0, 1'b1);
      wait_config_landed();
      begin_pass(0);
      full_pass($sformatf("minimum fabric reset %0d hclk cycles into a transfer", delay));
    end

    if (valid_at_reset == 0) begin
      fail("DR-8 not exercised: s_vtx_tvalid was never high at a resetting edge");
    end
    $display("NOTE %0d core resets, %0d with s_vtx_tvalid high at the resetting edge; s_vtx_tready rose %0d to %0d clk edges after rst_n",
             core_resets, valid_at_reset, ready_edges_min, ready_edges_max);
  endtask

  // every bank holds a copy of the boxes in the derivative, and none reads a word with a box still to come
  function automatic void check_box_copies();
    if (tsu_probe_pkg::copies_registered != (BOX_COPIES ? 4 : 0)) begin
      fail($sformatf("%0d box copies registered with tsu_probe_pkg, expected %0d", tsu_probe_pkg::copies_registered,
                     BOX_COPIES ? 4 : 0));
    end
    if (tsu_probe_pkg::copy_early_reads > 0) begin
      fail($sformatf("%0d of %0d box-copy reads found a word whose four boxes were not all written since its last read, the first %s",
                     tsu_probe_pkg::copy_early_reads, tsu_probe_pkg::copy_reads, tsu_probe_pkg::copy_early_first));
    end
    if (BOX_COPIES) begin
      $display("NOTE %0d box-copy reads", tsu_probe_pkg::copy_reads);
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    clk_drive_ns = period_ns * 0.25;
    hclk_phase_ns = real'($urandom_range(2499)) / 1000.0;
    $display("NOTE test %s, seed %0d, clk period %0.4f ns, hclk phase %0.3f ns, %s", test_name, seed, period_ns, hclk_phase_ns,
             BOX_COPIES ? "a copy of the boxes in every bank" : "shared box stores");
    fork
      run_clk();
      run_hclk();
      run_drivers();
      run_watchdog();
      run_ahb_engine();
      run_service_engine();
    join_none

    // the derivative's replay has adverse orders of its own
    if (test_name == "adverse" && BOX_COPIES) begin
      load_case("adverse_b");
    end else if (test_name != "ahb") begin
      load_case(test_name);
    end
    case (test_name)
      "workload": run_workload();
      "batch": run_batch("batch");
      "uneven": run_batch("uneven");
      "adverse": run_batch("adverse");
      "readout": run_batch("readout");
      "backpressure": run_backpressure();
      "limits": run_plain("limits", 1'b1);
      "config": run_config();
      "ahb": run_ahb();
      "resets": run_resets();
      "deadlock": run_deadlock();
      "random": run_random();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    clk_cycles(100);
    check_box_copies();
    $display("NOTE test %s done at clk cycle %0d", test_name, now_cycle());
    if (errors > 0) begin
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
