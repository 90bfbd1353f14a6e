module tsu_bin_out (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_en,

  input  logic [3:0]   rot_full,
  input  logic [255:0] next_used,
  output logic [3:0]   look_valid,
  output logic [5:0]   look_index,
  input  logic [43:0]  look_length,
  output logic         rot_release,
  output logic         mem_release,
  input  logic [767:0] window,
  input  logic [3:0]   window_push,
  output logic [3:0]   window_pop,

  output logic [63:0]  m_bin_tdata,
  output logic [7:0]   m_bin_tkeep,
  output logic [7:0]   m_bin_tuser,
  output logic         m_bin_tlast,
  output logic         m_bin_tvalid,
  input  logic         m_bin_tready,
  output logic         busy
);

  // local reset, a cycle behind core_rst
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= core_rst;
  end

  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic [7:0] tile;
    logic [8:0] length;
    logic       last;
  } tile_t;

  // lowest set bit, as {found, index}, by a tree of pairs
  function automatic logic [8:0] first_tile_of(input logic [255:0] bits);
    logic [255:0] valid;
    logic [7:0]   index [256];
    valid = bits;
    for (int i = 0; i < 256; i++) begin
      index[i] = '0;
    end
    for (int k = 1; k <= 8; k++) begin
      for (int n = 0; n < (256 >> k); n++) begin
        index[n] = valid[2 * n] ? index[2 * n] : (index[2 * n + 1] | 8'(1 << (k - 1)));
        valid[n] = valid[2 * n] || valid[2 * n + 1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  // tile walk; each pick takes the lowest used tile above the previous pick of the batch
  logic [255:0] used;
  logic [255:0] wanted;
  logic         picked;
  logic [7:0]   last_pick;
  logic         found;
  logic [7:0]   first_tile;
  logic         walk_ok;
  logic         walk_fire;
  logic         walk_end;
  logic         w1_valid;
  logic [7:0]   w1_tile;
  logic         w2_valid;
  logic [7:0]   w2_tile;
  logic         w2_last;
  logic         w3_valid;
  logic [7:0]   w3_tile;
  logic         w3_last;
  logic         release_wait;
  logic [2:0]   fifo_count;
  logic [2:0]   in_flight;

  // each bank's tile map, copied while that bank's read-out table is free or being released; the bank
  // fills its table from the same map when it passes a boundary, so the copy holds the map of the table
  // from that edge until the walk releases it
  logic [255:0] tile_used;

  for (genvar b = 0; b < 4; b++) begin : g_used
    logic used_en;
    logic used_clk;

    // the copy takes a clock only when the map differs from it
    assign used_en = (!rot_full[b] || rot_release || release_wait) && (next_used[64 * b +: 64] != tile_used[64 * b +: 64]);

    tsu_clock_gate u_used_gate (
      .clk     (clk),
      .en      (used_en),
      .test_en (test_en),
      .gclk    (used_clk)
    );

    always_ff @(posedge used_clk) begin
      tile_used[64 * b +: 64] <= next_used[64 * b +: 64];
    end
  end

  always_comb begin
    for (int t = 0; t < 256; t++) begin
      used[t]   = tile_used[64 * (t % 4) + t / 4];
      wanted[t] = used[t] && (!picked || (8'(t) > last_pick));
    end
  end

  assign {found, first_tile} = first_tile_of(wanted);

  // a bank clears its table flag two cycles after the release
  assign in_flight = 3'(w1_valid) + 3'(w2_valid) + 3'(w3_valid);
  assign walk_ok   = (rot_full == 4'hf) && !rot_release && !release_wait;
  assign walk_fire = walk_ok && found && ((in_flight + fifo_count) < 3'(FIFO_DEPTH));
  assign walk_end  = w1_valid && !found;

  logic walk_clk;

  tsu_clock_gate u_walk_gate (
    .clk     (clk),
    .en      (rst_local | walk_ok | w1_valid | w2_valid | w3_valid | rot_release | release_wait),
    .test_en (test_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (walk_fire) begin
      last_pick <= first_tile;
      w1_tile   <= first_tile;
    end
    if (w1_valid) begin
      w2_tile <= w1_tile;
      w2_last <= walk_end;
    end
    if (w2_valid) begin
      w3_tile <= w2_tile;
      w3_last <= w2_last;
    end
    if (rst_local) begin
      picked       <= 1'b0;
      rot_release  <= 1'b0;
      release_wait <= 1'b0;
      w1_valid     <= 1'b0;
      w2_valid     <= 1'b0;
      w3_valid     <= 1'b0;
      look_valid   <= '0;
    end else begin
      if (walk_end) begin
        picked <= 1'b0;
      end else if (walk_fire) begin
        picked <= 1'b1;
      end
      rot_release  <= walk_end;
      release_wait <= rot_release;
      w1_valid     <= walk_fire;
      w2_valid     <= w1_valid;
      w3_valid     <= w2_valid;
      for (int b = 0; b < 4; b++) begin
        look_valid[b] <= walk_fire && (first_tile[1:0] == 2'(b));
      end
    end
  end

  assign look_index = w1_tile[7:2];

  // tile queue and current tile
  tile_t      fifo [FIFO_DEPTH];
  tile_t      fifo_shift [FIFO_DEPTH];
  tile_t      w3_entry;
  tile_t      next_tile;
  logic       cur_valid;
  logic [7:0] cur_tile;
  logic [8:0] cur_rem;
  logic       cur_last;
  logic       cur_free;
  logic       take_fifo;
  logic       take_w3;
  logic       push_w3;
  logic [2:0] fifo_base;
  logic       fire;
  logic       tile_done;
  logic       flush;

  assign w3_entry.tile   = w3_tile;
  assign w3_entry.length = 9'(look_length[11 * w3_tile[1:0] +: 11]);
  assign w3_entry.last   = w3_last;

  assign cur_free  = !cur_valid || tile_done;
  assign take_fifo = cur_free && (fifo_count != '0);
  assign take_w3   = cur_free && (fifo_count == '0) && w3_valid;
  assign push_w3   = w3_valid && !take_w3;
  assign fifo_base = fifo_count - 3'(take_fifo);
  assign next_tile = take_fifo ? fifo[0] : w3_entry;

  always_comb begin
    for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
      fifo_shift[i] = fifo[i + 1];
    end
    fifo_shift[FIFO_DEPTH - 1] = fifo[FIFO_DEPTH - 1];
  end

  logic fifo_clk;

  tsu_clock_gate u_fifo_gate (
    .clk     (clk),
    .en      (rst_local | push_w3 | take_fifo),
    .test_en (test_en),
    .gclk    (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (rst_local) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_base + 3'(push_w3);
    end
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (push_w3 && (fifo_base == 3'(i))) begin
        fifo[i] <= w3_entry;
      end else if (take_fifo) begin
        fifo[i] <= fifo_shift[i];
      end
    end
  end

  // byte realignment; whether the next word spans two memory words, pops one or ends the tile is kept
  // in registers, so that fire and the pops do not wait for the byte arithmetic
  logic [1:0]   bank;
  logic [2:0]   head [4];
  logic [2:0]   head_next [4];
  logic [2:0]   hp;
  logic [3:0]   take_bytes;
  logic [4:0]   span;
  logic         cur_two;
  logic         cur_pop;
  logic         cur_end;
  logic [7:0]   tile_next;
  logic [8:0]   rem_next;
  logic [3:0]   bytes_next;
  logic [4:0]   span_next;
  logic [2:0]   have;
  logic [2:0]   stock [4];
  logic [3:0]   pop_now;
  logic         words_ok;
  logic [127:0] pair;
  logic [127:0] shifted;
  logic [7:0]   keep;
  logic [63:0]  data;
  logic         slice_ready;

  assign bank       = cur_tile[1:0];
  assign hp         = head[bank];
  assign take_bytes = (cur_rem >= 9'd8) ? 4'd8 : cur_rem[3:0];
  assign span       = 5'(hp) + 5'(take_bytes);
  assign have       = stock[bank];
  assign words_ok   = cur_two ? (have >= 3'd2) : (have != '0);
  assign fire       = cur_valid && slice_ready && words_ok && !flush;
  assign tile_done  = fire && cur_end;
  assign pair       = window_pop[bank] ? window[192 * bank + 64 +: 128] : window[192 * bank +: 128];
  assign shifted    = pair >> {hp, 3'b000};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      keep[j]          = 4'(j) < take_bytes;
      data[8 * j +: 8] = shifted[8 * j +: 8] & {8{keep[j]}};
    end
    for (int b = 0; b < 4; b++) begin
      pop_now[b] = (fire && (bank == 2'(b)) && cur_pop) || (flush && (head[b] != '0));
      if (flush) begin
        head_next[b] = '0;
      end else if (fire && (bank == 2'(b))) begin
        head_next[b] = span[2:0];
      end else begin
        head_next[b] = head[b];
      end
    end
    if (take_fifo || take_w3) begin
      tile_next = next_tile.tile;
      rem_next  = next_tile.length;
    end else if (fire) begin
      tile_next = cur_tile;
      rem_next  = cur_rem - 9'd8;
    end else begin
      tile_next = cur_tile;
      rem_next  = cur_rem;
    end
    bytes_next = (rem_next >= 9'd8) ? 4'd8 : rem_next[3:0];
    span_next  = 5'(head_next[tile_next[1:0]]) + 5'(bytes_next);
  end

  logic cur_clk;

  tsu_clock_gate u_cur_gate (
    .clk     (clk),
    .en      (rst_local | fire | take_fifo | take_w3 | flush),
    .test_en (test_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    if (take_fifo || take_w3) begin
      cur_last <= next_tile.last;
    end
    cur_tile <= tile_next;
    cur_rem  <= rem_next;
    cur_two  <= span_next > 5'd8;
    cur_pop  <= span_next >= 5'd8;
    cur_end  <= rem_next <= 9'd8;
    if (rst_local) begin
      cur_valid <= 1'b0;
      flush     <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        head[b] <= '0;
      end
    end else begin
      if (take_fifo || take_w3) begin
        cur_valid <= 1'b1;
      end else if (tile_done) begin
        cur_valid <= 1'b0;
      end
      flush <= tile_done && cur_last;
      for (int b = 0; b < 4; b++) begin
        head[b] <= head_next[b];
      end
    end
  end

  // window pops leave from a register, so the read-out looks one word further into a window with a pop
  // pending, and keeps its own count of the words there
  logic window_clk;

  tsu_clock_gate u_window_gate (
    .clk     (clk),
    .en      (rst_local | (window_push != '0) | (pop_now != '0) | (window_pop != '0)),
    .test_en (test_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst_local) begin
      window_pop <= '0;
      for (int b = 0; b < 4; b++) begin
        stock[b] <= '0;
      end
    end else begin
      window_pop <= pop_now;
      for (int b = 0; b < 4; b++) begin
        stock[b] <= stock[b] + 3'(window_push[b]) - 3'(pop_now[b]);
      end
    end
  end

  // the memories of a batch are free once its last word has left and the windows are cleared
  assign mem_release = flush;

  // output slice
  logic        out_valid;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic [7:0]  out_user;
  logic        out_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic [7:0]  skid_user;
  logic        skid_last;
  logic        out_load;
  logic        skid_load;

  assign slice_ready = !skid_valid;
  assign out_load    = (!out_valid || m_bin_tready) && (skid_valid || fire || out_valid);
  assign skid_load   = (fire && out_valid && !m_bin_tready) || (skid_valid && (!out_valid || m_bin_tready));

  logic out_clk;
  logic skid_clk;

  tsu_clock_gate u_out_gate (
    .clk     (clk),
    .en      (core_rst | out_load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  tsu_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (rst_local | skid_load),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : data;
    out_keep <= skid_valid ? skid_keep : keep;
    out_user <= skid_valid ? skid_user : cur_tile;
    out_last <= skid_valid ? skid_last : (cur_last && tile_done);
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= skid_valid || fire;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= data;
    skid_keep <= keep;
    skid_user <= cur_tile;
    skid_last <= cur_last && tile_done;
    if (rst_local) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !skid_valid;
    end
  end

  assign m_bin_tdata  = out_data;
  assign m_bin_tkeep  = out_keep;
  assign m_bin_tuser  = out_user;
  assign m_bin_tlast  = out_last;
  assign m_bin_tvalid = out_valid;

  // busy leaves through a register
  logic busy_now;
  logic busy_clk;

  assign busy_now = walk_ok || w1_valid || w2_valid || w3_valid || (fifo_count != '0) || cur_valid || flush ||
                    out_valid || skid_valid || rot_release || release_wait;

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
