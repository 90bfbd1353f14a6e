module tsu_box_copy (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        cnt_valid,
  input  logic [7:0]  cnt_number,
  input  logic        cnt_close,
  input  logic        count_valid,
  input  logic        count_parity,
  input  logic [15:0] count_box,
  input  logic        count_touch,

  input  logic [1:0]  batch_ready,
  input  logic [4:0]  queue_free,
  input  logic        landing,
  output logic        word_valid,
  output logic [63:0] word,
  output logic [5:0]  word_index,
  output logic [1:0]  fetched
);

  localparam logic [15:0] NO_BOX = 16'h000f;

  // write side: one box a cycle under the lane mask, and the lanes after a batch's last box padded with
  // boxes that touch no bank, so that no lane of the last word holds a box of the batch two before
  logic [7:0]  write_number;
  logic        write_close;
  logic        fill_open;
  logic [6:0]  fill_word;
  logic [1:0]  fill_lane;
  logic        pad;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [3:0]  lanes;
  logic        write_clk;

  assign pad          = write_close && !count_valid && fill_open;
  assign write_enable = count_valid || pad;
  assign write_address = count_valid ? {count_parity, write_number[7:2]} : fill_word;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (count_valid) begin
        lanes[lane] = (write_number[1:0] == 2'(lane)) || (write_close && (write_number[1:0] < 2'(lane)));
      end else begin
        lanes[lane] = fill_lane < 2'(lane);
      end
      write_mask[16 * lane +: 16] = {16{lanes[lane]}};
      write_data[16 * lane +: 16] = (count_valid && (write_number[1:0] == 2'(lane))) ? count_box : NO_BOX;
    end
  end

  tsu_clock_gate u_write_gate (
    .clk     (clk),
    .en      (rst | cnt_valid | cnt_close | count_valid | write_close),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (cnt_valid) begin
      write_number <= cnt_number;
    end
    if (count_valid) begin
      fill_word <= {count_parity, write_number[7:2]};
      fill_lane <= write_number[1:0];
    end
    if (rst) begin
      write_close <= 1'b0;
      fill_open   <= 1'b0;
    end else begin
      write_close <= cnt_close;
      if (count_valid) begin
        fill_open <= (write_number[1:0] != 2'd3) && !write_close;
      end else if (pad) begin
        fill_open <= 1'b0;
      end
    end
  end

  // read side: each bank walks its own touch map, one word a cycle, while its queue has room for four
  // boxes of every word on its way; it turns to the other parity as soon as no word is left to read,
  // so that the words of the next batch follow the last word of this one without a gap
  logic [1:0]  ready;
  logic        fetch_parity;
  logic [63:0] map [2];
  logic [63:0] pending;
  logic        active;
  logic [4:0]  room_need;
  logic        choose;
  logic [5:0]  first;
  logic        read_valid;
  logic [6:0]  read_address;
  logic        data_valid;
  logic [5:0]  data_index;
  logic        drained;
  logic        map_clk;
  logic        read_clk;

  assign pending   = map[fetch_parity];
  assign active    = ready[fetch_parity] && !fetched[fetch_parity];
  assign room_need = 5'd4 + 5'd4 * (5'(read_valid) + 5'(data_valid) + 5'(landing));
  assign choose    = active && (pending != '0) && (queue_free >= room_need);
  assign drained   = active && (pending == '0);

  always_comb begin
    first = '0;
    for (int w = 63; w >= 0; w--) begin
      if (pending[w]) begin
        first = 6'(w);
      end
    end
  end

  tsu_clock_gate u_map_gate (
    .clk     (clk),
    .en      (rst | count_valid | choose),
    .test_en (test_en),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 64; w++) begin
        if (rst) begin
          map[p][w] <= 1'b0;
        end else if (count_valid && count_touch && (count_parity == 1'(p)) && (write_number[7:2] == 6'(w))) begin
          map[p][w] <= 1'b1;
        end else if (choose && (fetch_parity == 1'(p)) && (first == 6'(w))) begin
          map[p][w] <= 1'b0;
        end
      end
    end
  end

  tsu_clock_gate u_read_gate (
    .clk     (clk),
    .en      (rst | (batch_ready != ready) | choose | read_valid | data_valid | drained | ((fetched & ~ready) != '0)),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (choose) begin
      read_address <= {fetch_parity, first};
    end
    if (read_valid) begin
      data_index <= read_address[5:0];
    end
    if (rst) begin
      ready        <= '0;
      fetch_parity <= 1'b0;
      fetched      <= '0;
      read_valid   <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      ready      <= batch_ready;
      read_valid <= choose;
      data_valid <= read_valid;
      if (drained) begin
        fetch_parity <= !fetch_parity;
      end
      for (int p = 0; p < 2; p++) begin
        if (!ready[p]) begin
          fetched[p] <= 1'b0;
        end else if (drained && (fetch_parity == 1'(p))) begin
          fetched[p] <= 1'b1;
        end
      end
    end
  end

  // a word is read only once its batch has closed, when every lane of it has been written, and a parity's
  // touch map is empty again by the time the batch two later starts
  always_ff @(posedge clk) begin
    if (!rst && read_valid) begin
      assert (ready[read_address[6]]);
    end
    if (!rst && count_valid && (write_number == '0)) begin
      assert (map[count_parity] == '0);
    end
  end

  tsu_regfile_128x64 u_store (
    .clk     (clk),
    .test_en (test_en),
    .wen     (write_enable),
    .waddr   (write_address),
    .wdata   (write_data),
    .wmask   (write_mask),
    .ren     (read_valid),
    .raddr   (read_address),
    .rdata   (word)
  );

  assign word_valid = data_valid;
  assign word_index = data_index;

endmodule
