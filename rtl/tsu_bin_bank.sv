module tsu_bin_bank #(
  parameter int BANK = 0,
  parameter bit BOX_COPIES = 1'b0
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_en,

  input  logic         cnt_valid,
  input  logic         cnt_parity,
  input  logic [15:0]  cnt_box,
  input  logic [7:0]   cnt_number,
  input  logic         cnt_close,
  input  logic [1:0]   batch_ready,
  output logic [1:0]   copy_fetched,

  input  logic         scan_start,
  input  logic         scan_turn,
  output logic [1:0]   count_held,

  input  logic         replay_take,
  input  logic         replay_parity,
  input  logic [31:0]  replay_word0,
  input  logic [31:0]  replay_word1,
  input  logic [6:0]   replay_index0,
  input  logic [6:0]   replay_index1,
  output logic [4:0]   queue_free,
  output logic         queue_short,

  input  logic         look_valid,
  input  logic [5:0]   look_index,
  output logic [10:0]  look_length,
  output logic [63:0]  next_used,
  output logic         rot_full,
  input  logic         rot_release,
  input  logic         mem_release,
  input  logic         window_pop,
  output logic [191:0] window,
  output logic         window_push,
  output logic         busy
);

  // local reset, a cycle behind core_rst
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= core_rst;
  end

  // a bank with its own copy of the boxes reads four boxes a word, and its queue covers the cycles from
  // a read to the first pair of its boxes
  localparam int DEPTH = BOX_COPIES ? 20 : 16;
  localparam int LANES = BOX_COPIES ? 4 : 2;
  localparam int WINDOW = 6;
  localparam int SHORT = 24;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] RUN   = 2'd1;
  localparam logic [1:0] DONE  = 2'd2;

  typedef struct packed {
    logic [7:0] prim;
    logic [3:0] row_last;
    logic [3:0] row_first;
    logic [1:0] col_last;
    logic [1:0] col_first;
  } entry_t;

  // local columns of this bank from tx0, and one past the last up to tx1
  function automatic logic [4:0] column_first(input logic [3:0] tx0);
    return (5'(tx0) + 5'(3 - BANK)) >> 2;
  endfunction

  function automatic logic [4:0] column_limit(input logic [3:0] tx1);
    return (5'(tx1) + 5'(4 - BANK)) >> 2;
  endfunction

  function automatic logic box_touches(input logic [7:0] columns);
    return column_first(columns[3:0]) < column_limit(columns[7:4]);
  endfunction

  function automatic entry_t box_entry(input logic [15:0] box, input logic [7:0] prim);
    logic [4:0] first;
    logic [4:0] last;
    first = column_first(box[3:0]);
    last  = column_limit(box[7:4]) - 5'd1;
    box_entry.prim      = prim;
    box_entry.row_last  = box[15:12];
    box_entry.row_first = box[11:8];
    box_entry.col_last  = last[1:0];
    box_entry.col_first = first[1:0];
  endfunction

  // bounds are {row_last, row_first, col_last, col_first}, the low bits of an entry
  function automatic logic [6:0] box_pairs(input logic [11:0] bounds);
    return 7'(3'(bounds[3:2] - bounds[1:0]) + 3'd1) * 7'(5'(bounds[11:8] - bounds[7:4]) + 5'd1);
  endfunction

  logic [10:0] count [2][64];
  logic [10:0] step [2][64];
  logic [10:0] scatter [64];
  logic [10:0] end_offset [64];
  logic [10:0] rot [64];
  logic [10:0] total [2];

  logic [1:0]  state;
  logic        in_parity;
  logic        run_parity;
  logic [10:0] emit_left;
  logic        emit_left_nz;
  logic [1:0]  total_nz;
  logic        base_nz;
  logic [10:0] run_total;
  logic        rot_held;
  logic [1:0]  mem_busy;
  logic        release_parity;
  logic        rot_done;
  logic        mem_done;

  logic        pend_valid;
  logic [7:0]  pend_words;
  logic        pend_parity;

  logic        finishing;
  logic        move_out;
  logic        move_in;
  logic        mem_free;
  logic        emit;
  logic        emit_final;
  logic [10:0] emit_base;

  logic [63:0] loop_hot;
  logic        loop_valid;
  logic        loop_last;
  logic [7:0]  loop_prim;

  // counting and scan commands, copied here so that each bank drives its own tables
  logic        count_valid;
  logic        count_parity;
  logic [15:0] count_box;
  logic        scan_valid;
  logic        scan_parity;
  logic [1:0]  scan_table;
  logic [3:0]  scan_step;
  logic        scan_first;
  logic        scan_last;
  logic        command_clk;

  tsu_clock_gate u_command_gate (
    .clk     (clk),
    .en      (rst_local | cnt_valid | count_valid | scan_start | scan_valid),
    .test_en (test_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (rst_local) begin
      count_valid <= 1'b0;
      scan_valid  <= 1'b0;
    end else begin
      count_valid <= cnt_valid;
      if (scan_start) begin
        scan_valid <= 1'b1;
      end else if (scan_valid) begin
        scan_valid <= !scan_last;
      end
    end
    if (cnt_valid) begin
      count_parity <= cnt_parity;
      count_box    <= cnt_box;
    end
    if (scan_start) begin
      scan_parity <= scan_turn;
      scan_table  <= {scan_turn, !scan_turn};
      scan_step   <= '0;
    end else if (scan_valid) begin
      scan_step <= scan_step + 4'd1;
    end
  end

  assign scan_first = scan_step == 4'd0;
  assign scan_last  = scan_valid && (scan_step == 4'd15);

  logic [63:0] inbox;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      inbox[i] = (4'(i / 4) >= count_box[11:8]) && (4'(i / 4) <= count_box[15:12]) &&
                 (4'(4 * (i % 4) + BANK) >= count_box[3:0]) && (4'(4 * (i % 4) + BANK) <= count_box[7:4]);
    end
  end

  // in-place exclusive scan, four entries a cycle; the sums within the group that shifts in next are
  // formed a cycle ahead, and the first group needs none of the running sum
  logic [10:0] scan_sum;
  logic [10:0] head_in [4];
  logic [10:0] head_sum [4];
  logic [10:0] group_in [4];
  logic [10:0] group_sum [4];
  logic [10:0] scan_out [4];
  logic [10:0] scan_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_in[k]  = (count[0][k] & {11{scan_table[0]}}) | (count[1][k] & {11{scan_table[1]}});
      group_in[k] = (count[0][k + 4] & {11{scan_table[0]}}) | (count[1][k + 4] & {11{scan_table[1]}});
    end
  end

  assign head_sum[0] = head_in[0];
  assign head_sum[1] = head_in[0] + head_in[1];
  assign head_sum[2] = head_in[0] + head_in[1] + head_in[2];
  assign head_sum[3] = (head_in[0] + head_in[1]) + (head_in[2] + head_in[3]);
  assign scan_out[0] = scan_first ? 11'd0 : scan_sum;
  assign scan_out[1] = scan_first ? head_sum[0] : scan_sum + group_sum[0];
  assign scan_out[2] = scan_first ? head_sum[1] : scan_sum + group_sum[1];
  assign scan_out[3] = scan_first ? head_sum[2] : scan_sum + group_sum[2];
  assign scan_next   = scan_first ? head_sum[3] : scan_sum + group_sum[3];

  logic scan_clk;

  tsu_clock_gate u_scan_gate (
    .clk     (clk),
    .en      (scan_valid),
    .test_en (test_en),
    .gclk    (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_sum     <= scan_next;
    group_sum[0] <= group_in[0];
    group_sum[1] <= group_in[0] + group_in[1];
    group_sum[2] <= group_in[0] + group_in[1] + group_in[2];
    group_sum[3] <= (group_in[0] + group_in[1]) + (group_in[2] + group_in[3]);
  end

  // count tables; after its scan a table is the batch's offset table, and every entry steps itself
  // while its loop bit is set
  for (genvar p = 0; p < 2; p++) begin : g_count
    logic [10:0] entry [64];
    logic [10:0] entry_inc [64];
    logic        count_inc;
    logic        count_scan;
    logic        count_clear;
    logic        count_loop;
    logic        count_clk;

    assign count_inc   = count_valid && (count_parity == 1'(p));
    assign count_scan  = scan_valid && (scan_parity == 1'(p));
    assign count_clear = move_out && (run_parity == 1'(p));
    assign count_loop  = loop_valid && (run_parity == 1'(p));
    assign count[p]    = entry;

    always_comb begin
      for (int i = 0; i < 64; i++) begin
        entry_inc[i] = entry[i] + 11'd1;
        step[p][i]   = (count_loop && loop_hot[i]) ? entry_inc[i] : entry[i];
      end
    end

    tsu_clock_gate u_count_gate (
      .clk     (clk),
      .en      (rst_local | count_inc | count_scan | count_clear | count_loop),
      .test_en (test_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk) begin
      for (int i = 0; i < 60; i++) begin
        if (rst_local || count_clear) begin
          entry[i] <= '0;
        end else if (count_scan) begin
          entry[i] <= entry[i + 4];
        end else if ((count_inc && inbox[i]) || (count_loop && loop_hot[i])) begin
          entry[i] <= entry_inc[i];
        end
      end
      for (int i = 60; i < 64; i++) begin
        if (rst_local || count_clear) begin
          entry[i] <= '0;
        end else if (count_scan) begin
          entry[i] <= scan_out[i - 60];
        end else if ((count_inc && inbox[i]) || (count_loop && loop_hot[i])) begin
          entry[i] <= entry_inc[i];
        end
      end
    end
  end

  // batch boundary
  assign finishing = (state == DONE) || ((state == RUN) && loop_last);
  assign move_out  = finishing && (!rot_held || rot_done) && !pend_valid;
  assign mem_free  = !mem_busy[in_parity] || (mem_done && (release_parity == in_parity));
  assign move_in   = ((state == EMPTY) || move_out) && count_held[in_parity] && mem_free;

  logic ctl_clk;

  tsu_clock_gate u_ctl_gate (
    .clk     (clk),
    .en      (rst_local | scan_last | move_in | move_out | emit | loop_valid | rot_release | mem_release | rot_done |
              mem_done),
    .test_en (test_en),
    .gclk    (ctl_clk)
  );

  always_ff @(posedge ctl_clk) begin
    if (move_in) begin
      run_total <= total[in_parity];
    end
    emit_left    <= emit_base - 11'(emit);
    emit_left_nz <= emit ? !emit_final : base_nz;
    if (scan_last) begin
      total[scan_parity]    <= scan_sum + group_sum[3];
      total_nz[scan_parity] <= (scan_sum + group_sum[3]) != '0;
    end

    if (rst_local) begin
      state          <= EMPTY;
      in_parity      <= 1'b0;
      run_parity     <= 1'b0;
      count_held     <= '0;
      rot_held       <= 1'b0;
      mem_busy       <= '0;
      release_parity <= 1'b0;
      rot_done       <= 1'b0;
      mem_done       <= 1'b0;
    end else begin
      rot_done <= rot_release;
      mem_done <= mem_release;

      if (move_in) begin
        state <= total_nz[in_parity] ? RUN : DONE;
      end else if (move_out) begin
        state <= EMPTY;
      end else if (finishing) begin
        state <= DONE;
      end

      if (move_in) begin
        in_parity  <= !in_parity;
        run_parity <= in_parity;
      end

      if (scan_last) begin
        count_held[scan_parity] <= 1'b1;
      end
      if (move_out) begin
        count_held[run_parity] <= 1'b0;
      end

      if (move_out) begin
        rot_held <= 1'b1;
      end else if (rot_done) begin
        rot_held <= 1'b0;
      end

      if (mem_done) begin
        mem_busy[release_parity] <= 1'b0;
        release_parity           <= !release_parity;
      end
      if (move_out) begin
        mem_busy[run_parity] <= 1'b1;
      end
    end
  end

  assign rot_full = rot_held;

  // read-out table, loaded with the end offsets at the boundary
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      scatter[i]    = run_parity ? count[1][i] : count[0][i];
      end_offset[i] = run_parity ? step[1][i] : step[0][i];
    end
  end

  logic rot_clk;

  tsu_clock_gate u_rot_gate (
    .clk     (clk),
    .en      (move_out),
    .test_en (test_en),
    .gclk    (rot_clk)
  );

  always_ff @(posedge rot_clk) begin
    for (int i = 0; i < 64; i++) begin
      rot[i] <= end_offset[i];
    end
  end

  // tile map of the batch that moves out next, taken from its offset table when it moves in: a tile is
  // used when its start offset differs from the next one's (or, for the last tile, from the total). The
  // read-out copies it next to its tile walk while this bank's read-out table is free, so that the walk
  // reads no long wire.
  logic [10:0] in_start [65];
  logic [63:0] used_in;
  logic        used_clk;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      in_start[i] = in_parity ? count[1][i] : count[0][i];
    end
    in_start[64] = in_parity ? total[1] : total[0];
    for (int i = 0; i < 64; i++) begin
      used_in[i] = in_start[i + 1] != in_start[i];
    end
  end

  tsu_clock_gate u_used_gate (
    .clk     (clk),
    .en      (move_in),
    .test_en (test_en),
    .gclk    (used_clk)
  );

  always_ff @(posedge used_clk) begin
    next_used <= used_in;
  end

  // box queue
  entry_t      queue [DEPTH];
  logic [4:0]  queue_count;
  logic        replay_valid;
  logic [16 * LANES - 1:0] replay_word;
  logic [6:0]  replay_index;
  logic        queue_push;
  logic        pop;
  logic [4:0]  count_keep;
  logic [4:0]  count_pop;
  logic [4:0]  free_keep;
  logic [4:0]  free_pop;
  entry_t      queue_next [DEPTH];

  // the replay word is registered here before its boxes are split, because it arrives over a long wire
  logic                    word_take;
  logic [16 * LANES - 1:0] word_in;
  logic [6:0]              index_in;

  if (BOX_COPIES) begin : g_copy
    logic [63:0] copy_word;
    logic [5:0]  copy_index;

    tsu_box_copy u_copy (
      .clk          (clk),
      .rst          (rst_local),
      .test_en      (test_en),
      .cnt_valid    (cnt_valid),
      .cnt_number   (cnt_number),
      .cnt_close    (cnt_close),
      .count_valid  (count_valid),
      .count_parity (count_parity),
      .count_box    (count_box),
      .count_touch  (box_touches(count_box[7:0])),
      .batch_ready  (batch_ready),
      .queue_free   (queue_free),
      .landing      (replay_valid),
      .word_valid   (word_take),
      .word         (copy_word),
      .word_index   (copy_index),
      .fetched      (copy_fetched)
    );

    assign word_in  = copy_word;
    assign index_in = {1'b0, copy_index};
  end else begin : g_shared
    assign word_take    = replay_take;
    assign word_in      = replay_parity ? replay_word1 : replay_word0;
    assign index_in     = replay_parity ? replay_index1 : replay_index0;
    assign copy_fetched = '0;
  end

  logic replay_clk;

  tsu_clock_gate u_replay_gate (
    .clk     (clk),
    .en      (rst_local | word_take | replay_valid),
    .test_en (test_en),
    .gclk    (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    if (word_take) begin
      replay_word  <= word_in;
      replay_index <= index_in;
    end
    if (rst_local) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= word_take;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      queue_next[i] = queue[i + 1];
    end
    queue_next[DEPTH - 1] = queue[DEPTH - 1];
  end

  logic queue_clk;

  tsu_clock_gate u_queue_gate (
    .clk     (clk),
    .en      (rst_local | queue_push | pop),
    .test_en (test_en),
    .gclk    (queue_clk)
  );

  // pairs waiting in the queue, counted a cycle after the push; the controller serves a bank only while it
  // is short of work
  logic        pushed;
  logic [7:0]  arriving;
  logic [9:0]  queue_work;
  logic [9:0]  work_keep;
  logic [9:0]  work_emit;
  logic [9:0]  work_next;

  // four boxes a word from the bank's own copy; a box's place follows the boxes of the word ahead of it
  if (BOX_COPIES) begin : g_four_boxes
    localparam int LANE_BITS = $clog2(LANES);

    logic [LANES - 1:0] push;
    logic [2:0]         pushes;
    logic [2:0]         ahead [LANES];
    entry_t             lane_entry [LANES];
    logic [DEPTH - 1:0] slot_write;
    entry_t             slot_entry [DEPTH];

    always_comb begin
      pushes = '0;
      for (int k = 0; k < LANES; k++) begin
        push[k]       = replay_valid && box_touches(replay_word[16 * k +: 8]);
        lane_entry[k] = box_entry(replay_word[16 * k +: 16], (8'(replay_index) << LANE_BITS) | 8'(k));
        ahead[k]      = pushes;
        pushes        = pushes + 3'(push[k]);
      end
    end

    assign queue_push = push != '0;
    assign count_keep = queue_count + 5'(pushes);
    assign count_pop  = queue_count - 5'd1 + 5'(pushes);
    assign free_keep  = queue_free - 5'(pushes);
    assign free_pop   = queue_free + 5'd1 - 5'(pushes);

    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_write[i] = 1'b0;
        slot_entry[i] = '0;
        for (int k = 0; k < LANES; k++) begin
          if (push[k] && (pop ? (queue_count + 5'(ahead[k]) == 5'(i + 1)) : (queue_count + 5'(ahead[k]) == 5'(i)))) begin
            slot_write[i] = 1'b1;
            slot_entry[i] = slot_entry[i] | lane_entry[k];
          end
        end
      end
    end

    always_ff @(posedge queue_clk) begin
      if (rst_local) begin
        queue_count <= '0;
        queue_free  <= 5'(DEPTH);
      end else begin
        queue_count <= pop ? count_pop : count_keep;
        queue_free  <= pop ? free_pop : free_keep;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (slot_write[i]) begin
          queue[i] <= slot_entry[i];
        end else if (pop) begin
          queue[i] <= queue_next[i];
        end
      end
    end

    // the shared store's arbitration alone reads the queued work
    assign queue_short = 1'b0;
  end else begin : g_two_boxes
    logic               push_low;
    logic               push_high;
    logic [DEPTH:0]     count_at;
    logic [DEPTH - 1:0] low_at;
    logic [DEPTH - 1:0] high_at;
    entry_t             low_entry;
    entry_t             high_entry;

    assign push_low   = replay_valid && box_touches(replay_word[7:0]);
    assign push_high  = replay_valid && box_touches(replay_word[23:16]);
    assign low_entry  = box_entry(replay_word[15:0], {replay_index, 1'b0});
    assign high_entry = box_entry(replay_word[31:16], {replay_index, 1'b1});
    assign queue_push = push_low | push_high;

    // pop comes late in the cycle, so the counts and entry selects are formed for both of its values first
    assign count_keep = queue_count + 5'(push_low) + 5'(push_high);
    assign count_pop  = queue_count - 5'd1 + 5'(push_low) + 5'(push_high);
    assign free_keep  = queue_free - 5'(push_low) - 5'(push_high);
    assign free_pop   = queue_free + 5'd1 - 5'(push_low) - 5'(push_high);

    always_comb begin
      for (int i = 0; i <= DEPTH; i++) begin
        count_at[i] = queue_count == 5'(i);
      end
      for (int i = 0; i < DEPTH; i++) begin
        low_at[i] = push_low && (pop ? count_at[i + 1] : count_at[i]);
        if (i == 0) begin
          high_at[i] = push_high && !push_low && (pop ? count_at[1] : count_at[0]);
        end else begin
          high_at[i] = push_high && (pop ? (push_low ? count_at[i] : count_at[i + 1])
                                         : (push_low ? count_at[i - 1] : count_at[i]));
        end
      end
    end

    always_ff @(posedge queue_clk) begin
      if (rst_local) begin
        queue_count <= '0;
        queue_free  <= 5'(DEPTH);
      end else begin
        queue_count <= pop ? count_pop : count_keep;
        queue_free  <= pop ? free_pop : free_keep;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (low_at[i]) begin
          queue[i] <= low_entry;
        end else if (high_at[i]) begin
          queue[i] <= high_entry;
        end else if (pop) begin
          queue[i] <= queue_next[i];
        end
      end
    end

    // the pairs of the boxes pushed are summed in the cycle of the push, and emit, which comes late, picks
    // between the two sums
    assign work_keep = queue_work + 10'(arriving);
    assign work_emit = queue_work + 10'(arriving) - 10'd1;
    assign work_next = emit ? work_emit : work_keep;

    logic work_clk;

    tsu_clock_gate u_work_gate (
      .clk     (clk),
      .en      (rst_local | push_low | push_high | pushed | emit |
                (queue_short != (queue_work < 10'(SHORT)))),
      .test_en (test_en),
      .gclk    (work_clk)
    );

    always_ff @(posedge work_clk) begin
      arriving <= (push_low ? 8'(box_pairs(low_entry[11:0])) : 8'd0) +
                  (push_high ? 8'(box_pairs(high_entry[11:0])) : 8'd0);
      if (rst_local) begin
        pushed      <= 1'b0;
        queue_work  <= '0;
        queue_short <= 1'b1;
      end else begin
        pushed      <= push_low | push_high;
        queue_work  <= work_next;
        queue_short <= queue_work < 10'(SHORT);
      end
    end
  end

  // row-by-row expansion
  entry_t     head;
  logic       started;
  logic [3:0] exp_row;
  logic [1:0] exp_col;
  logic [3:0] row_now;
  logic [1:0] col_now;
  logic       col_end;
  logic       box_end;

  assign head    = queue[0];
  assign row_now = started ? exp_row : head.row_first;
  assign col_now = started ? exp_col : head.col_first;
  assign col_end = col_now == head.col_last;
  assign box_end = col_end && (row_now == head.row_last);

  // whether the pairs left are zero is kept in registers, so that emit and pop wait for no count
  assign emit_base  = move_in ? total[in_parity] : emit_left;
  assign base_nz    = move_in ? total_nz[in_parity] : emit_left_nz;
  assign emit       = (queue_count != '0) && base_nz && (move_in || (state == RUN));
  assign emit_final = emit_base == 11'd1;
  assign pop        = emit && box_end;

  // scatter loop and write-address register
  logic [10:0] select;
  logic        write_valid;
  logic [9:0]  write_offset;
  logic [7:0]  write_prim;
  logic        write_parity;

  always_comb begin
    select = '0;
    for (int i = 0; i < 64; i++) begin
      select = select | (scatter[i] & {11{loop_hot[i]}});
    end
  end

  logic pipe_clk;

  tsu_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (rst_local | emit | loop_valid | write_valid),
    .test_en (test_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (emit) begin
      exp_col   <= col_end ? head.col_first : col_now + 2'd1;
      exp_row   <= col_end ? row_now + 4'd1 : row_now;
      loop_prim <= head.prim;
    end
    if (loop_valid) begin
      write_offset <= select[9:0];
      write_prim   <= loop_prim;
      write_parity <= run_parity;
    end
    if (rst_local) begin
      started     <= 1'b0;
      loop_hot    <= '0;
      loop_valid  <= 1'b0;
      loop_last   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (emit) begin
        started <= !box_end;
      end
      loop_hot    <= emit ? 64'd1 << {row_now, col_now} : '0;
      loop_valid  <= emit;
      loop_last   <= emit && emit_final;
      write_valid <= loop_valid;
    end
  end

  // bin-list memories
  logic [63:0] write_mask;
  logic        read_issue;
  logic [7:0]  read_left;
  logic [6:0]  read_word;
  logic        read_parity;
  logic        read_flight;
  logic        flight_parity;
  logic [63:0] list_rdata [2];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      write_mask[8 * j +: 8] = {8{write_offset[2:0] == 3'(j)}};
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_list
    tsu_regfile_128x64 u_list (
      .clk     (clk),
      .test_en (test_en),
      .wen     (write_valid && (write_parity == 1'(p))),
      .waddr   (write_offset[9:3]),
      .wdata   ({8{write_prim}}),
      .wmask   (write_mask),
      .ren     (read_issue && (read_parity == 1'(p))),
      .raddr   (read_word),
      .rdata   (list_rdata[p])
    );
  end

  // list stream towards the read-out
  logic [63:0] words [WINDOW];
  logic [2:0]  word_count;
  logic [2:0]  word_base;
  logic [63:0] words_next [WINDOW - 1];

  // the read-out's pops arrive a cycle late, so the window holds two words more than the read-out looks at
  assign read_issue = (read_left != '0) && ((word_count + 3'(read_flight)) < 3'(WINDOW));

  logic stream_clk;

  tsu_clock_gate u_stream_gate (
    .clk     (clk),
    .en      (rst_local | move_out | pend_valid | (read_left != '0) | read_flight),
    .test_en (test_en),
    .gclk    (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (move_out) begin
      pend_words  <= 8'((12'(run_total) + 12'd7) >> 3);
      pend_parity <= run_parity;
    end
    if ((read_left == '0) && pend_valid) begin
      read_word   <= '0;
      read_parity <= pend_parity;
    end else if (read_issue) begin
      read_word <= read_word + 7'd1;
    end
    flight_parity <= read_parity;
    if (rst_local) begin
      pend_valid  <= 1'b0;
      read_left   <= '0;
      read_flight <= 1'b0;
    end else begin
      if (move_out) begin
        pend_valid <= 1'b1;
      end else if ((read_left == '0) && pend_valid) begin
        pend_valid <= 1'b0;
      end
      if ((read_left == '0) && pend_valid) begin
        read_left <= pend_words;
      end else if (read_issue) begin
        read_left <= read_left - 8'd1;
      end
      read_flight <= read_issue;
    end
  end

  assign word_base = word_count - 3'(window_pop);

  always_comb begin
    for (int i = 0; i < WINDOW - 1; i++) begin
      words_next[i] = words[i + 1];
    end
  end

  logic window_clk;

  tsu_clock_gate u_window_gate (
    .clk     (clk),
    .en      (rst_local | read_flight | window_pop),
    .test_en (test_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst_local) begin
      word_count <= '0;
    end else begin
      word_count <= word_base + 3'(read_flight);
    end
    for (int i = 0; i < WINDOW; i++) begin
      if (read_flight && (word_base == 3'(i))) begin
        words[i] <= list_rdata[flight_parity];
      end else if (window_pop && (i < WINDOW - 1)) begin
        words[i] <= words_next[i];
      end
    end
  end

  assign window      = {words[2], words[1], words[0]};
  assign window_push = read_flight;

  // tile lookup for the read-out; tiles come in ascending order, so a list starts where the bank's
  // previous one ended
  logic        look_hit;
  logic [5:0]  look_tile;
  logic [10:0] look_last;
  logic        look_clk;

  tsu_clock_gate u_look_gate (
    .clk     (clk),
    .en      (rst_local | look_valid | look_hit | move_out),
    .test_en (test_en),
    .gclk    (look_clk)
  );

  always_ff @(posedge look_clk) begin
    if (look_valid) begin
      look_tile <= look_index;
    end
    if (look_hit) begin
      look_length <= rot[look_tile] - look_last;
    end
    if (rst_local || move_out) begin
      look_last <= '0;
    end else if (look_hit) begin
      look_last <= rot[look_tile];
    end
    if (rst_local) begin
      look_hit <= 1'b0;
    end else begin
      look_hit <= look_valid;
    end
  end

  // busy leaves through a register
  logic busy_now;
  logic busy_clk;

  assign busy_now = count_valid || scan_valid || (count_held != '0) || (state != EMPTY) || replay_valid ||
                     (queue_count != '0) || loop_valid || write_valid || rot_held || (mem_busy != '0) || pend_valid ||
                     (read_left != '0) || read_flight || (word_count != '0);

  tsu_clock_gate u_busy_gate (
    .clk     (clk),
    .en      (rst_local | busy | busy_now),
    .test_en (test_en),
    .gclk    (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (rst_local) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_now;
    end
  end

endmodule
