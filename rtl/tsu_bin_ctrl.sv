module tsu_bin_ctrl #(
  parameter bit BOX_COPIES = 1'b0
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_en,

  input  logic         dec_valid,
  input  logic         dec_survive,
  input  logic         dec_close,
  input  logic         dec_marker,
  input  logic [15:0]  dec_box,
  input  logic [27:0]  dec_pairs,

  output logic         num_valid,
  output logic [7:0]   num_prim,
  output logic         num_start,
  output logic         admit_stall,
  output logic [31:0]  count_survivors,
  output logic [31:0]  count_batches,
  output logic         busy,

  output logic         cnt_valid,
  output logic         cnt_parity,
  output logic [15:0]  cnt_box,
  output logic [7:0]   cnt_number,
  output logic         cnt_close,
  output logic [1:0]   batch_ready,
  input  logic [7:0]   copy_fetched,
  output logic         scan_start,
  output logic         scan_turn,
  input  logic [7:0]   count_held,

  output logic [3:0]   replay_take,
  output logic [3:0]   replay_parity,
  output logic [31:0]  replay_word0,
  output logic [31:0]  replay_word1,
  output logic [6:0]   replay_index0,
  output logic [6:0]   replay_index1,
  input  logic [19:0]  queue_free,
  input  logic [3:0]   queue_short,

  input  logic [3:0]   bank_busy,
  input  logic         out_busy
);

  // local reset, a cycle behind core_rst
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= core_rst;
  end

  localparam int ADMIT_DEPTH = 10;
  localparam int ADMIT_LIMIT = 6;

  // the odd half of a batch's last word when its survivor count is odd; it touches no bank
  localparam logic [15:0] NO_BOX = 16'h000f;

  typedef struct packed {
    logic        is_box;
    logic        start;
    logic        close;
    logic [7:0]  number;
    logic [15:0] box;
  } entry_t;

  function automatic logic box_touches(input logic [7:0] columns, input int bank);
    logic [4:0] first;
    logic [4:0] limit;
    first = (5'(columns[3:0]) + 5'(3 - bank)) >> 2;
    limit = (5'(columns[7:4]) + 5'(4 - bank)) >> 2;
    return first < limit;
  endfunction

  // lowest set bit, as {found, index}, by a tree of pairs
  function automatic logic [7:0] first_word(input logic [127:0] bits);
    logic [127:0] valid;
    logic [6:0]   index [128];
    valid = bits;
    for (int i = 0; i < 128; i++) begin
      index[i] = '0;
    end
    for (int k = 1; k <= 7; k++) begin
      for (int n = 0; n < (128 >> k); n++) begin
        index[n] = valid[2 * n] ? index[2 * n] : (index[2 * n + 1] | 7'(1 << (k - 1)));
        valid[n] = valid[2 * n] || valid[2 * n + 1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  // decision register
  logic        in_valid;
  logic        in_survive;
  logic        in_close;
  logic [15:0] in_box;
  logic [27:0] in_pairs;
  logic        in_clk;

  tsu_clock_gate u_in_gate (
    .clk     (clk),
    .en      (rst_local | dec_valid | in_valid),
    .test_en (test_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_survive <= dec_survive && !dec_marker;
    in_close   <= dec_close || dec_marker;
    in_box     <= dec_box;
    in_pairs   <= dec_pairs;
    if (rst_local) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dec_valid;
    end
  end

  // numbering and batch close
  logic [8:0]  open_count;
  logic [10:0] bank_pairs [4];
  logic [10:0] pair_sum [4];
  logic [10:0] new_pairs [4];
  logic        overflow;
  logic        bank_full;
  logic        survivor;
  logic        close_before;
  logic        close_after;
  logic        close_reject;
  logic [8:0]  number;
  logic [8:0]  next_count;
  logic [1:0]  closes;

  always_comb begin
    overflow  = 1'b0;
    bank_full = 1'b0;
    for (int b = 0; b < 4; b++) begin
      pair_sum[b] = bank_pairs[b] + 11'(in_pairs[7 * b +: 7]);
      overflow    = overflow || (pair_sum[b] > 11'd1024);
    end
    survivor     = in_valid && in_survive;
    close_before = survivor && (open_count != '0) && overflow;
    number       = close_before ? '0 : open_count;
    next_count   = number + 9'd1;
    for (int b = 0; b < 4; b++) begin
      new_pairs[b] = close_before ? 11'(in_pairs[7 * b +: 7]) : pair_sum[b];
      bank_full    = bank_full || (new_pairs[b] == 11'd1024);
    end
    close_after  = survivor && ((next_count == 9'd256) || bank_full || in_close);
    close_reject = in_valid && !in_survive && in_close && (open_count != '0);
  end

  logic number_clk;

  tsu_clock_gate u_number_gate (
    .clk     (clk),
    .en      (rst_local | in_valid | num_valid | (closes != '0)),
    .test_en (test_en),
    .gclk    (number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (survivor) begin
      num_prim  <= number[7:0];
      num_start <= number == '0;
    end
    if (rst_local) begin
      open_count      <= '0;
      num_valid       <= 1'b0;
      count_survivors <= '0;
      count_batches   <= '0;
      closes          <= '0;
      for (int b = 0; b < 4; b++) begin
        bank_pairs[b] <= '0;
      end
    end else begin
      num_valid <= survivor;
      if (close_after || close_reject) begin
        open_count <= '0;
        for (int b = 0; b < 4; b++) begin
          bank_pairs[b] <= '0;
        end
      end else if (survivor) begin
        open_count <= next_count;
        for (int b = 0; b < 4; b++) begin
          bank_pairs[b] <= new_pairs[b];
        end
      end
      count_survivors <= count_survivors + 32'(survivor);
      closes          <= 2'(close_before) + 2'(close_after) + 2'(close_reject);
      count_batches   <= count_batches + 32'(closes);
    end
  end

  // counting queue
  entry_t     queue [ADMIT_DEPTH];
  logic [3:0] queue_count;
  logic [3:0] queue_base;
  logic [3:0] queue_next;
  logic       push;
  entry_t     push_entry;
  entry_t     queue_shift [ADMIT_DEPTH];
  logic       pop;

  assign push              = survivor || close_reject;
  assign push_entry.is_box = survivor;
  assign push_entry.start  = number == '0;
  assign push_entry.close  = close_after || close_reject;
  assign push_entry.number = number[7:0];
  assign push_entry.box    = in_box;

  assign queue_base = queue_count - 4'(pop);

  always_comb begin
    for (int i = 0; i < ADMIT_DEPTH - 1; i++) begin
      queue_shift[i] = queue[i + 1];
    end
    queue_shift[ADMIT_DEPTH - 1] = queue[ADMIT_DEPTH - 1];
  end
  assign queue_next = queue_base + 4'(push);

  logic queue_clk;

  tsu_clock_gate u_queue_gate (
    .clk     (clk),
    .en      (rst_local | push | pop | admit_stall),
    .test_en (test_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (rst_local) begin
      queue_count <= '0;
      admit_stall <= 1'b0;
    end else begin
      queue_count <= queue_next;
      admit_stall <= queue_next >= 4'(ADMIT_LIMIT);
    end
    for (int i = 0; i < ADMIT_DEPTH; i++) begin
      if (push && (queue_base == 4'(i))) begin
        queue[i] <= push_entry;
      end else if (pop) begin
        queue[i] <= queue_shift[i];
      end
    end
  end

  // admission
  entry_t     head;
  logic       head_valid;
  logic       open;
  logic       count_parity;
  logic [1:0] parity_busy;
  logic       implicit_close;
  logic       admit;
  logic       follow;
  logic       close_only;
  logic       a_box;
  logic       a_close;

  assign head           = queue[0];
  assign head_valid     = queue_count != '0;
  assign implicit_close = head_valid && head.is_box && head.start && open;
  assign admit          = head_valid && head.is_box && head.start && !open && !parity_busy[count_parity];
  assign follow         = head_valid && head.is_box && !head.start;
  assign close_only     = head_valid && !head.is_box;
  assign a_box          = admit || follow;
  assign a_close        = implicit_close || close_only || (a_box && head.close);
  assign pop            = a_box || close_only;

  // counting stage
  logic        b_box;
  logic        b_close;
  logic        b_parity;
  logic [7:0]  b_number;
  logic [15:0] b_data;
  logic        admit_clk;
  logic [1:0]  parity_free;

  tsu_clock_gate u_admit_gate (
    .clk     (clk),
    .en      (rst_local | head_valid | b_box | b_close | (parity_free != '0)),
    .test_en (test_en),
    .gclk    (admit_clk)
  );

  always_ff @(posedge admit_clk) begin
    b_parity <= count_parity;
    if (a_box) begin
      b_number <= head.number;
      b_data   <= head.box;
    end
    if (rst_local) begin
      open         <= 1'b0;
      count_parity <= 1'b0;
      parity_busy  <= '0;
      b_box        <= 1'b0;
      b_close      <= 1'b0;
    end else begin
      if (a_close) begin
        open         <= 1'b0;
        count_parity <= !count_parity;
      end else if (admit) begin
        open <= 1'b1;
      end
      for (int p = 0; p < 2; p++) begin
        if (admit && (count_parity == 1'(p))) begin
          parity_busy[p] <= 1'b1;
        end else if (parity_free[p]) begin
          parity_busy[p] <= 1'b0;
        end
      end
      b_box   <= a_box;
      b_close <= a_close;
    end
  end

  assign cnt_valid  = b_box;
  assign cnt_parity = b_parity;
  assign cnt_box    = b_data;
  assign cnt_number = b_number;
  assign cnt_close  = b_close;

  // box store writes, two boxes a word
  logic        store_odd;
  logic        store_last;
  logic        store_flush;
  logic        store_write;
  logic [6:0]  store_addr;
  logic [31:0] store_data;
  logic [15:0] even_box;
  logic [6:0]  even_index;
  logic        even_pending;
  logic        even_clk;

  assign store_odd   = b_box && b_number[0];
  assign store_last  = b_box && !b_number[0] && b_close;
  assign store_flush = !b_box && b_close && even_pending;
  assign store_write = store_odd || store_last || store_flush;
  assign store_addr  = store_flush ? even_index : b_number[7:1];
  assign store_data  = store_odd ? {b_data, even_box} : {NO_BOX, store_flush ? even_box : b_data};

  tsu_clock_gate u_even_gate (
    .clk     (clk),
    .en      (rst_local | b_box | b_close),
    .test_en (test_en),
    .gclk    (even_clk)
  );

  always_ff @(posedge even_clk) begin
    if (b_box && !b_number[0] && !b_close) begin
      even_box   <= b_data;
      even_index <= b_number[7:1];
    end
    if (rst_local) begin
      even_pending <= 1'b0;
    end else if (b_box && !b_number[0] && !b_close) begin
      even_pending <= 1'b1;
    end else if (store_odd || store_flush) begin
      even_pending <= 1'b0;
    end
  end

  // batch state per parity and scan sequencing
  logic [1:0] closed;
  logic [1:0] ready;
  logic [1:0] scanned;
  logic [1:0] scan_wait;
  logic       scan_begin;
  logic       scan_order;
  logic [1:0] scan_done;
  logic       scan_busy;
  logic [3:0] scan_step;
  logic       scan_parity;
  logic       scan_last;
  logic [3:0] fetched [2];
  logic       batch_clk;

  // the banks count one cycle after this stage, so a scan starts one cycle after the close at the earliest;
  // the start leaves through a register, so the banks scan a cycle behind the sequence here
  assign scan_begin = !scan_busy && scan_wait[scan_order];

  tsu_clock_gate u_batch_gate (
    .clk     (clk),
    .en      (rst_local | b_close | scan_busy | scan_begin | scan_start | (scan_done != '0) | (closed != ready) |
              (parity_free != '0)),
    .test_en (test_en),
    .gclk    (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    if (scan_begin) begin
      scan_step   <= '0;
      scan_parity <= scan_order;
    end else if (scan_busy) begin
      scan_step <= scan_step + 4'd1;
    end
    if (scan_begin) begin
      scan_turn <= scan_order;
    end
    if (rst_local) begin
      closed     <= '0;
      ready      <= '0;
      scanned    <= '0;
      scan_wait  <= '0;
      scan_busy  <= 1'b0;
      scan_order <= 1'b0;
      scan_start <= 1'b0;
      scan_done  <= '0;
    end else begin
      scan_start <= scan_begin;
      for (int p = 0; p < 2; p++) begin
        if (parity_free[p]) begin
          closed[p]  <= 1'b0;
          ready[p]   <= 1'b0;
          scanned[p] <= 1'b0;
        end else begin
          if (b_close && (b_parity == 1'(p))) begin
            closed[p] <= 1'b1;
          end
          ready[p] <= closed[p];
          if (scan_done[p]) begin
            scanned[p] <= 1'b1;
          end
        end
        scan_done[p] <= scan_busy && scan_last && (scan_parity == 1'(p));
        if (scan_begin && (scan_order == 1'(p))) begin
          scan_wait[p] <= 1'b0;
        end else if (b_close && (b_parity == 1'(p))) begin
          scan_wait[p] <= 1'b1;
        end
      end
      if (scan_begin) begin
        scan_busy  <= 1'b1;
        scan_order <= !scan_order;
      end else if (scan_busy) begin
        scan_busy <= !scan_last;
      end
    end
  end

  assign scan_last = scan_step == 4'd15;

  // touch maps, one bit a box-store word for each bank and parity; a bank filters the two boxes of a
  // word itself
  localparam int STORES = BOX_COPIES ? 0 : 2;

  logic [127:0] touch_map [4][2];
  logic [3:0]   touch_now;
  logic [3:0]   fetch_parity;
  logic [3:0]   map_empty [2];
  logic [3:0]   active;
  logic [3:0]   room;
  logic [3:0]   asking;
  logic [1:0]   found;
  logic [6:0]   first [2];
  logic [6:0]   chosen [2];
  logic [127:0] chosen_hot [2];
  logic [3:0]   asked [2];
  logic [1:0]   reading;
  logic [1:0]   read1;
  logic [6:0]   index1 [2];
  logic [6:0]   index2 [2];
  logic [3:0]   take1;
  logic [3:0]   take2;
  logic [3:0]   select1;
  logic [3:0]   select2;
  logic [1:0]   arriving [4];
  logic [4:0]   need [4];
  logic [2:0]   room_with [4];
  logic [1:0]   landing [4];
  logic [3:0]   short;
  logic [3:0]   hit [2];
  logic [31:0]  word2 [2];
  logic [31:0]  store_rdata [2];

  if (!BOX_COPIES) begin : g_shared_select
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        touch_now[b] = box_touches(b_data[7:0], b);
        active[b]    = ready[fetch_parity[b]] && !fetched[fetch_parity[b]][b];
        asking[b]    = active[b] && room[b] && short[b];
      end
      for (int p = 0; p < 2; p++) begin
        for (int w = 0; w < 128; w++) begin
          chosen_hot[p][w] = chosen[p] == 7'(w);
        end
      end
    end
  end

  // word choice; a word chosen in the previous cycle is masked for the banks that asked for it, whose
  // bits are cleared only at the end of this cycle
  for (genvar p = 0; p < STORES; p++) begin : g_choose
    logic [127:0] wanted;

    always_comb begin
      wanted = '0;
      for (int b = 0; b < 4; b++) begin
        if (asking[b] && (fetch_parity[b] == 1'(p))) begin
          wanted = wanted | (touch_map[b][p] & ~(chosen_hot[p] & {128{asked[p][b]}}));
        end
      end
    end

    assign {found[p], first[p]} = first_word(wanted);
  end

  for (genvar p = 0; p < STORES; p++) begin : g_map
    logic [127:0] map [4];
    logic         map_clk;

    tsu_clock_gate u_map_gate (
      .clk     (clk),
      .en      (rst_local | (b_box && (b_parity == 1'(p))) | reading[p]),
      .test_en (test_en),
      .gclk    (map_clk)
    );

    always_ff @(posedge map_clk) begin
      for (int b = 0; b < 4; b++) begin
        for (int w = 0; w < 128; w++) begin
          if (rst_local) begin
            map[b][w] <= 1'b0;
          end else if (b_box && (b_parity == 1'(p)) && (b_number[7:1] == 7'(w)) && touch_now[b]) begin
            map[b][w] <= 1'b1;
          end else if (chosen_hot[p][w] && asked[p][b]) begin
            map[b][w] <= 1'b0;
          end
        end
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign touch_map[b][p] = map[b];
    end
  end

  // a bank takes the chosen word only where its own bit is still set; boxes that the banks take this
  // cycle follow from the word register
  if (!BOX_COPIES) begin : g_shared_hit
    always_comb begin
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 4; b++) begin
          hit[p][b] = asked[p][b] && touch_map[b][p][chosen[p]];
        end
      end
      for (int b = 0; b < 4; b++) begin
        arriving[b] = take2[b] ? 2'(box_touches(word2[select2[b]][7:0], b)) +
                                 2'(box_touches(word2[select2[b]][23:16], b)) : 2'd0;
      end
    end
  end

  // the boxes arriving from the word register come last, so the room test is formed for 0, 1 and 2 of them
  if (!BOX_COPIES) begin : g_shared_room
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        need[b] = 5'd4 + 5'd2 * 5'(asked[0][b] || asked[1][b]) + 5'd2 * 5'(take1[b]) + 5'(landing[b]);
        for (int n = 0; n < 3; n++) begin
          room_with[b][n] = queue_free[5 * b +: 5] >= need[b] + 5'(n);
        end
      end
    end
  end

  // replay pointers and read pipeline
  logic replay_clk;

  tsu_clock_gate u_replay_gate (
    .clk     (clk),
    .en      (rst_local | (parity_busy != '0) | (take1 != '0) | (take2 != '0) | (reading != '0) | (read1 != '0)),
    .test_en (test_en),
    .gclk    (replay_clk)
  );

  // room counts the boxes still on their way as if each ask not yet read brought two; a bank registers
  // the word before it queues the boxes, so the boxes of the word sent last cycle count too
  if (!BOX_COPIES) begin : g_shared_replay
    always_ff @(posedge replay_clk) begin
      for (int p = 0; p < 2; p++) begin
        chosen[p] <= first[p];
        index1[p] <= chosen[p];
        index2[p] <= index1[p];
      end
      for (int b = 0; b < 4; b++) begin
        select1[b] <= hit[1][b];
      end
      select2 <= select1;
      if (rst_local) begin
        fetch_parity <= '0;
        room         <= '0;
        short        <= '0;
        take1        <= '0;
        for (int b = 0; b < 4; b++) begin
          landing[b] <= '0;
        end
        take2        <= '0;
        read1        <= '0;
        reading      <= '0;
        for (int p = 0; p < 2; p++) begin
          fetched[p]   <= '0;
          map_empty[p] <= '1;
          asked[p]     <= '0;
        end
      end else begin
        for (int b = 0; b < 4; b++) begin
          for (int p = 0; p < 2; p++) begin
            map_empty[p][b] <= touch_map[b][p] == '0;
          end
          if (active[b] && map_empty[fetch_parity[b]][b]) begin
            fetch_parity[b] <= !fetch_parity[b];
          end
          room[b]    <= room_with[b][arriving[b]];
          landing[b] <= arriving[b];
          take1[b] <= hit[0][b] || hit[1][b];
        end
        take2 <= take1;
        short <= queue_short;
        for (int p = 0; p < 2; p++) begin
          for (int b = 0; b < 4; b++) begin
            if (parity_free[p]) begin
              fetched[p][b] <= 1'b0;
            end else if (active[b] && (fetch_parity[b] == 1'(p)) && map_empty[p][b]) begin
              fetched[p][b] <= 1'b1;
            end
            asked[p][b] <= asking[b] && (fetch_parity[b] == 1'(p)) && found[p];
          end
        end
        reading <= found;
        read1   <= reading;
      end
    end
  end else begin : g_no_replay
    always_comb begin
      take1   = '0;
      take2   = '0;
      reading = '0;
      read1   = '0;
      select2 = '0;
      for (int p = 0; p < 2; p++) begin
        fetched[p] = '0;
        index2[p]  = '0;
      end
    end
  end

  assign replay_take = take2;

  // parity free once every bank has its boxes and has moved its counts
  logic [3:0] banks_fetched [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 4; b++) begin
        banks_fetched[p][b] = BOX_COPIES ? copy_fetched[2 * b + p] : fetched[p][b];
      end
    end
  end

  assign batch_ready = ready;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      parity_free[p] = parity_busy[p] && scanned[p] && (banks_fetched[p] == 4'hf) &&
                       !count_held[p] && !count_held[2 + p] && !count_held[4 + p] && !count_held[6 + p];
    end
  end

  // box stores, which the banks' own copies replace
  for (genvar p = 0; p < STORES; p++) begin : g_store
    logic        write_here;
    logic        word_clk;
    logic [31:0] word;

    assign write_here = store_write && (b_parity == 1'(p));

    tsu_sram_256x32 u_store (
      .clk     (clk),
      .test_en (test_en),
      .ce      (write_here || reading[p]),
      .we      (write_here),
      .addr    ({1'b0, write_here ? store_addr : chosen[p]}),
      .wdata   (store_data),
      .rdata   (store_rdata[p])
    );

    tsu_clock_gate u_word_gate (
      .clk     (clk),
      .en      (read1[p]),
      .test_en (test_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= store_rdata[p];
    end

    assign word2[p] = word;
  end

  if (BOX_COPIES) begin : g_no_store
    assign word2[0] = '0;
    assign word2[1] = '0;
  end

  assign replay_parity = select2;
  assign replay_word0  = word2[0];
  assign replay_word1  = word2[1];
  assign replay_index0 = index2[0];
  assign replay_index1 = index2[1];

  // status
  logic busy_next;
  logic busy_clk;

  assign busy_next = in_valid || num_valid || (open_count != '0) || head_valid || b_box || b_close ||
                     (parity_busy != '0) || scan_busy || (bank_busy != '0) || out_busy;

  tsu_clock_gate u_busy_gate (
    .clk     (clk),
    .en      (rst_local | busy | busy_next),
    .test_en (test_en),
    .gclk    (busy_clk)
  );

  always_ff @(posedge busy_clk) begin
    if (rst_local) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

endmodule
