module tsu_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_reset,
  input  logic        test_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic [41:0] cfg_regs,
  output logic        cfg_write,
  output logic        flush_write,

  input  logic        config_pending,
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic [31:0] triangles,
  input  logic [31:0] survivors,
  input  logic [31:0] batches
);

  localparam logic [31:0] ID_VALUE = 32'h5453_5501;

  // register indices, haddr[11:2]
  localparam logic [9:0] CTRL      = 10'd0;
  localparam logic [9:0] CULL      = 10'd1;
  localparam logic [9:0] SCISSOR_X = 10'd2;
  localparam logic [9:0] SCISSOR_Y = 10'd3;
  localparam logic [9:0] STATUS    = 10'd4;
  localparam logic [9:0] TRIANGLES = 10'd5;
  localparam logic [9:0] SURVIVORS = 10'd6;
  localparam logic [9:0] BATCHES   = 10'd7;
  localparam logic [9:0] ID        = 10'd8;

  logic rst;

  assign rst = !hresetn;

  // address phase
  logic       request;
  logic       bad_access;
  logic       good_read;
  logic       good_write;
  logic [3:0] write_decode;
  logic [7:0] read_decode;

  assign request    = hsel & hready & htrans[1];
  assign bad_access = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  assign good_read  = request & !bad_access & !hwrite;
  assign good_write = request & !bad_access & hwrite;

  assign write_decode[0] = good_write & (haddr[11:2] == CTRL);
  assign write_decode[1] = good_write & (haddr[11:2] == CULL);
  assign write_decode[2] = good_write & (haddr[11:2] == SCISSOR_X);
  assign write_decode[3] = good_write & (haddr[11:2] == SCISSOR_Y);

  assign read_decode[0] = good_read & (haddr[11:2] == CULL);
  assign read_decode[1] = good_read & (haddr[11:2] == SCISSOR_X);
  assign read_decode[2] = good_read & (haddr[11:2] == SCISSOR_Y);
  assign read_decode[3] = good_read & (haddr[11:2] == STATUS);
  assign read_decode[4] = good_read & (haddr[11:2] == TRIANGLES);
  assign read_decode[5] = good_read & (haddr[11:2] == SURVIVORS);
  assign read_decode[6] = good_read & (haddr[11:2] == BATCHES);
  assign read_decode[7] = good_read & (haddr[11:2] == ID);

  // data phase; hreadyout low marks the first cycle of an error
  logic [3:0] write_select;
  logic       reading;
  logic       error_start;
  logic       phase_en;
  logic       phase_clk;

  assign error_start = request & bad_access;
  assign phase_en    = rst | request | (write_select != 4'd0) | reading | !hreadyout | hresp;

  tsu_clock_gate u_phase_gate (
    .clk     (hclk),
    .en      (phase_en),
    .test_en (test_en),
    .gclk    (phase_clk)
  );

  // ready and okay from the first edge of a reset
  always_ff @(posedge phase_clk) begin
    if (rst) begin
      write_select <= '0;
      reading      <= 1'b0;
      hreadyout    <= 1'b1;
      hresp        <= 1'b0;
    end else begin
      write_select <= write_decode;
      reading      <= read_decode != 8'd0;
      hreadyout    <= !error_start;
      hresp        <= error_start | !hreadyout;
    end
  end

  // the registers reset from the crossing's fabric reset register, an edge after the AHB logic, so that
  // hresetn reaches no register that the crossing's hold register copies (tsu_cdc)

  // cull
  logic       cull_neg;
  logic       cull_pos;
  logic       cull_en;
  logic       cull_clk;

  assign cull_en = fabric_reset | write_select[1];

  tsu_clock_gate u_cull_gate (
    .clk     (hclk),
    .en      (cull_en),
    .test_en (test_en),
    .gclk    (cull_clk)
  );

  always_ff @(posedge cull_clk) begin
    if (fabric_reset) begin
      cull_neg <= 1'b1;
      cull_pos <= 1'b0;
    end else begin
      cull_neg <= hwdata[0];
      cull_pos <= hwdata[1];
    end
  end

  // scissor
  logic [9:0] x_min;
  logic [9:0] x_max;
  logic [9:0] y_min;
  logic [9:0] y_max;
  logic       scissor_x_en;
  logic       scissor_x_clk;
  logic       scissor_y_en;
  logic       scissor_y_clk;

  assign scissor_x_en = fabric_reset | write_select[2];
  assign scissor_y_en = fabric_reset | write_select[3];

  tsu_clock_gate u_scissor_x_gate (
    .clk     (hclk),
    .en      (scissor_x_en),
    .test_en (test_en),
    .gclk    (scissor_x_clk)
  );

  tsu_clock_gate u_scissor_y_gate (
    .clk     (hclk),
    .en      (scissor_y_en),
    .test_en (test_en),
    .gclk    (scissor_y_clk)
  );

  always_ff @(posedge scissor_x_clk) begin
    if (fabric_reset) begin
      x_min <= 10'd0;
      x_max <= 10'd1023;
    end else begin
      x_min <= hwdata[9:0];
      x_max <= hwdata[25:16];
    end
  end

  always_ff @(posedge scissor_y_clk) begin
    if (fabric_reset) begin
      y_min <= 10'd0;
      y_max <= 10'd1023;
    end else begin
      y_min <= hwdata[9:0];
      y_max <= hwdata[25:16];
    end
  end

  assign cfg_regs    = {cull_pos, cull_neg, y_max, y_min, x_max, x_min};
  assign cfg_write   = write_select[1] | write_select[2] | write_select[3];
  assign flush_write = write_select[0] & hwdata[0];

  // read data, taken at the end of the address phase. A write in its data
  // phase lands at that same edge, so its data is read in its place, and a
  // write or flush not yet seen by the crossing already counts as pending.
  logic [1:0]  cull_read;
  logic [31:0] scissor_x_read;
  logic [31:0] scissor_y_read;
  logic [2:0]  status_read;
  logic [31:0] read_data;
  logic        read_en;
  logic        read_clk;

  assign cull_read      = write_select[1] ? hwdata[1:0] : {cull_pos, cull_neg};
  assign scissor_x_read = write_select[2] ? {6'd0, hwdata[25:16], 6'd0, hwdata[9:0]} : {6'd0, x_max, 6'd0, x_min};
  assign scissor_y_read = write_select[3] ? {6'd0, hwdata[25:16], 6'd0, hwdata[9:0]} : {6'd0, y_max, 6'd0, y_min};
  assign status_read    = {core_busy, core_ready, config_pending | cfg_write | flush_write};

  assign read_data = ({32{read_decode[0]}} & {30'd0, cull_read}) |
                     ({32{read_decode[1]}} & scissor_x_read) |
                     ({32{read_decode[2]}} & scissor_y_read) |
                     ({32{read_decode[3]}} & {29'd0, status_read}) |
                     ({32{read_decode[4]}} & triangles) |
                     ({32{read_decode[5]}} & survivors) |
                     ({32{read_decode[6]}} & batches) |
                     ({32{read_decode[7]}} & ID_VALUE);
  assign read_en   = rst | (read_decode != 8'd0) | reading;

  tsu_clock_gate u_read_gate (
    .clk     (hclk),
    .en      (read_en),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_data;
    end
  end

endmodule
