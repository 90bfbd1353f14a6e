module tsu_cdc (
  input  logic        clk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        test_en,

  // fabric reset of the registers, hclk
  output logic        fabric_reset,

  // core side, clk
  output logic        core_rst,
  output logic [41:0] cfg,
  output logic        cfg_valid,
  output logic        flush_req,
  input  logic        busy,
  input  logic [31:0] triangles,
  input  logic [31:0] survivors,
  input  logic [31:0] batches,

  // fabric side, hclk
  input  logic [41:0] cfg_regs,
  input  logic        cfg_write,
  input  logic        flush_write,
  output logic        config_pending,
  output logic        status_ready,
  output logic        status_busy,
  output logic [31:0] status_triangles,
  output logic [31:0] status_survivors,
  output logic [31:0] status_batches
);

  // reset synchronizers
  logic core_rst_sync;
  logic core_rst_fabric;
  logic fabric_rst_core;

  tsu_sync u_core_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (!rst_n),
    .q   (core_rst_sync)
  );

  tsu_reset_mux u_reset_mux (
    .test_mode  (test_mode),
    .test_reset (!rst_n),
    .sync_reset (core_rst_sync),
    .reset      (core_rst)
  );

  tsu_sync u_core_reset_fabric (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_fabric)
  );

  // hresetn is released on hclk, so it enters clk from an hclk register: the port itself then stays
  // in hclk, and the crossing starts at a register that feeds the synchronizer alone
  logic fabric_rst;

  always_ff @(posedge hclk) begin
    fabric_rst <= !hresetn;
  end

  tsu_sync u_fabric_reset_core (
    .clk (clk),
    .rst (1'b0),
    .d   (fabric_rst),
    .q   (fabric_rst_core)
  );

  // hresetn may fall at any time. It resets the AHB logic directly; the registers and the fabric side of the
  // crossings reset from fabric_reset, an hclk register of its own that has the rest of an hclk cycle to
  // resolve, so that hresetn reaches only registers that it resets and a fall within an edge's setup window
  // can't reach a clock-gate enable or a hold register
  always_ff @(posedge hclk) begin
    fabric_reset <= !hresetn;
  end

  // local reset of the core side, a cycle behind core_rst like every core unit
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= core_rst;
  end

  logic fabric_clear;
  logic core_clear;
  logic config_ack;
  logic status_ack;

  assign fabric_clear = fabric_reset | core_rst_fabric;
  assign core_clear   = rst_local | fabric_rst_core;

  // configuration request, fabric side
  logic        config_req;
  logic        config_ack_fabric;
  logic        send_config;
  logic        send_flush;
  logic        config_start;
  logic        config_en;
  logic        config_clk;

  tsu_sync u_config_ack (
    .clk (hclk),
    .rst (fabric_clear),
    .d   (config_ack),
    .q   (config_ack_fabric)
  );

  assign config_start = !fabric_clear & (send_config | send_flush) & (config_req == config_ack_fabric);
  assign config_en    = fabric_clear | cfg_write | flush_write | config_start;

  tsu_clock_gate u_config_gate (
    .clk     (hclk),
    .en      (config_en),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  // both resets leave a transfer to send, so the core gets the defaults after
  // a fabric reset and the registers again after a core reset
  always_ff @(posedge config_clk) begin
    if (fabric_clear) begin
      config_req  <= 1'b0;
      send_config <= 1'b1;
      send_flush  <= 1'b0;
    end else begin
      config_req  <= config_req ^ config_start;
      send_config <= (send_config & !config_start) | cfg_write;
      send_flush  <= (send_flush & !config_start) | flush_write;
    end
  end

  assign config_pending = send_config | send_flush | (config_req != config_ack_fabric);

  // configuration hold register
  logic [41:0] hold_cfg;
  logic        hold_flush;
  logic        hold_en;
  logic        hold_clk;

  assign hold_en = config_start | core_rst_fabric;

  tsu_clock_gate u_hold_gate (
    .clk     (hclk),
    .en      (hold_en),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  // the hold changes only with a request toggle or under a core reset, never
  // under a fabric reset, which could catch the core in a capture. hold_flush
  // toggles once per flush, so a repeated capture cannot flush twice.
  always_ff @(posedge hold_clk) begin
    if (core_rst_fabric) begin
      hold_flush <= 1'b0;
    end else begin
      hold_cfg   <= cfg_regs;
      hold_flush <= hold_flush ^ send_flush;
    end
  end

  // configuration landing, core side
  logic config_req_core;
  logic flush_seen;
  logic config_capture;
  logic landing_en;
  logic landing_clk;

  tsu_sync u_config_req (
    .clk (clk),
    .rst (core_clear),
    .d   (config_req),
    .q   (config_req_core)
  );

  assign config_capture = config_req_core != config_ack;
  assign landing_en     = core_clear | config_capture | flush_req;

  tsu_clock_gate u_landing_gate (
    .clk     (clk),
    .en      (landing_en),
    .test_en (test_en),
    .gclk    (landing_clk)
  );

  // the first landing after a core reset takes the flush toggle without a
  // flush, because the core is empty then
  always_ff @(posedge landing_clk) begin
    if (rst_local) begin
      cfg        <= '0;
      cfg_valid  <= 1'b0;
      flush_seen <= 1'b0;
      flush_req  <= 1'b0;
      config_ack <= 1'b0;
    end else if (fabric_rst_core) begin
      flush_req  <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      flush_req <= config_capture & cfg_valid & (hold_flush != flush_seen);
      if (config_capture) begin
        cfg        <= hold_cfg;
        cfg_valid  <= 1'b1;
        flush_seen <= hold_flush;
        config_ack <= config_req_core;
      end
    end
  end

  // status request, core side
  logic        status_req;
  logic        status_ack_core;
  logic        status_start;
  logic        status_en;
  logic        status_clk;

  tsu_sync u_status_ack (
    .clk (clk),
    .rst (core_clear),
    .d   (status_ack),
    .q   (status_ack_core)
  );

  assign status_start = !core_clear & (status_req == status_ack_core);
  assign status_en    = core_clear | status_start;

  tsu_clock_gate u_status_gate (
    .clk     (clk),
    .en      (status_en),
    .test_en (test_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (core_clear) begin
      status_req <= 1'b0;
    end else begin
      status_req <= !status_req;
    end
  end

  // status hold register
  logic        hold_busy;
  logic        hold_ready;
  logic [31:0] hold_triangles;
  logic [31:0] hold_survivors;
  logic [31:0] hold_batches;
  logic        status_hold_clk;

  tsu_clock_gate u_status_hold_gate (
    .clk     (clk),
    .en      (status_start),
    .test_en (test_en),
    .gclk    (status_hold_clk)
  );

  // no reset, because a reset could change the hold under a capture in the
  // fabric side
  always_ff @(posedge status_hold_clk) begin
    hold_busy      <= busy;
    hold_ready     <= cfg_valid;
    hold_triangles <= triangles;
    hold_survivors <= survivors;
    hold_batches   <= batches;
  end

  // status copy, fabric side
  logic status_req_fabric;
  logic status_capture;
  logic copy_en;
  logic copy_clk;

  tsu_sync u_status_req (
    .clk (hclk),
    .rst (fabric_clear),
    .d   (status_req),
    .q   (status_req_fabric)
  );

  assign status_capture = status_req_fabric != status_ack;
  assign copy_en        = fabric_clear | status_capture;

  tsu_clock_gate u_copy_gate (
    .clk     (hclk),
    .en      (copy_en),
    .test_en (test_en),
    .gclk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (fabric_clear) begin
      status_ack       <= 1'b0;
      status_busy      <= 1'b0;
      status_ready     <= 1'b0;
      status_triangles <= '0;
      status_survivors <= '0;
      status_batches   <= '0;
    end else begin
      status_ack       <= status_req_fabric;
      status_busy      <= hold_busy;
      status_ready     <= hold_ready;
      status_triangles <= hold_triangles;
      status_survivors <= hold_survivors;
      status_batches   <= hold_batches;
    end
  end

endmodule
