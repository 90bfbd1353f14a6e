module tsu_vtx_in #(
  parameter int NUM_LANES = 2
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 test_en,

  input  logic [255:0]         s_vtx_tdata,
  input  logic                 s_vtx_tvalid,
  input  logic                 s_vtx_tlast,
  output logic                 s_vtx_tready,

  input  logic [41:0]          cfg,
  input  logic                 cfg_valid,
  input  logic                 flush_req,
  input  logic                 fifo_stall,
  input  logic                 admit_stall,

  output logic [NUM_LANES-1:0] lane_valid,
  output logic [167:0]         lane_vtx,
  output logic [41:0]          lane_cfg,
  output logic                 lane_last,
  output logic                 lane_marker,

  output logic                 tag_valid,
  output logic [87:0]          tag_data,

  output logic [31:0]          count_triangles,
  output logic                 busy
);

  typedef struct packed {
    logic [255:0] beat;
    logic         last;
    logic [41:0]  cfg;
  } slot_t;

  logic                 rst_local;
  logic                 stall;
  logic                 ready;
  logic                 flush_pending;
  logic [1:0]           slot_count;
  logic                 slot_write;
  logic                 slot_read;
  slot_t                slot [2];
  logic                 held_valid;
  logic                 held_marker;
  logic [NUM_LANES-1:0] held_lane;
  logic [87:0]          held_tag;

  // slice and dispatch control
  logic                 accept;
  logic                 pending_next;
  logic                 lane_free;
  logic                 take_beat;
  logic                 take_marker;
  logic                 dispatch;
  logic [1:0]           count_hold;
  logic [1:0]           count_accept;
  logic [1:0]           count_next;
  logic                 ready_next;
  logic                 stall_next;
  logic [NUM_LANES-1:0] next_lane;

  assign accept       = s_vtx_tvalid & ready;
  assign stall_next   = fifo_stall | admit_stall;
  assign next_lane    = NUM_LANES'({held_lane, held_lane} >> (NUM_LANES - 1));

  // one lane needs a free cycle between its triangles
  assign lane_free    = (NUM_LANES > 1) | !held_valid;
  assign take_beat    = !stall & lane_free & (slot_count != 2'd0);
  assign take_marker  = !stall & lane_free & (slot_count == 2'd0) & flush_pending;
  assign dispatch     = take_beat | take_marker;
  assign pending_next = flush_req | (flush_pending & !take_marker);

  // s_vtx_tvalid only selects between two counts made from registers, so the
  // port reaches the ready and count flops through a mux
  assign count_hold   = slot_count - 2'(take_beat);
  assign count_accept = slot_count + 2'd1 - 2'(take_beat);
  assign count_next   = accept ? count_accept : count_hold;
  assign ready_next   = cfg_valid & !stall_next & !pending_next & (count_next < 2'd2);

  // local reset, a cycle behind core_rst
  always_ff @(posedge clk) begin
    rst_local <= core_rst;
  end

  logic control_en;
  logic control_clk;

  assign control_en = core_rst | rst_local | s_vtx_tvalid | flush_req | flush_pending | fifo_stall | admit_stall | stall |
                      (slot_count != 2'd0) | held_valid | (ready != cfg_valid);

  tsu_clock_gate u_control_gate (
    .clk     (clk),
    .en      (control_en),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  // the port ready clears from core_rst, so it is low before the slice enters reset
  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst_local) begin
      stall         <= 1'b0;
      flush_pending <= 1'b0;
      slot_count    <= 2'd0;
      slot_write    <= 1'b0;
      slot_read     <= 1'b0;
      held_valid    <= 1'b0;
      held_lane     <= NUM_LANES'(1) << (NUM_LANES - 1);
    end else begin
      stall         <= stall_next;
      flush_pending <= pending_next;
      slot_count    <= count_next;
      if (accept) begin
        slot_write <= !slot_write;
      end
      if (take_beat) begin
        slot_read <= !slot_read;
      end
      if (!stall) begin
        held_valid <= dispatch;
      end
      if (dispatch) begin
        held_lane <= next_lane;
      end
    end
  end

  // input slots, loaded straight from the port; each 64-bit group of a slot has its own clock gate beside it,
  // so that the gates sit late in the clock tree, because s_vtx_tvalid reaches their enables from the port
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic  slot_en;
    slot_t entry;

    assign slot_en = accept & (slot_write == 1'(s));

    for (genvar g = 0; g < 4; g++) begin : g_group
      logic slot_clk;

      tsu_clock_gate u_slot_gate (
        .clk     (clk),
        .en      (slot_en),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry.beat[64 * g +: 64] <= s_vtx_tdata[64 * g +: 64];
      end
    end

    logic side_clk;

    tsu_clock_gate u_side_gate (
      .clk     (clk),
      .en      (slot_en),
      .test_en (test_en),
      .gclk    (side_clk)
    );

    always_ff @(posedge side_clk) begin
      entry.last <= s_vtx_tlast;
      entry.cfg  <= cfg;
    end

    assign slot[s] = entry;
  end

  // dispatch register
  slot_t head;
  logic  dispatch_en;
  logic  dispatch_clk;

  assign head        = slot[slot_read];
  assign dispatch_en = dispatch;

  tsu_clock_gate u_dispatch_gate (
    .clk     (clk),
    .en      (dispatch_en),
    .test_en (test_en),
    .gclk    (dispatch_clk)
  );

  // a marker reuses whatever geometry the slot holds, the lanes reject it
  always_ff @(posedge dispatch_clk) begin
    lane_vtx    <= head.beat[167:0];
    lane_cfg    <= head.cfg;
    lane_last   <= head.last & take_beat;
    held_marker <= take_marker;
    held_tag    <= head.beat[255:168];
  end

  // triangle count
  logic count_en;
  logic count_clk;

  assign count_en = rst_local | accept;

  tsu_clock_gate u_count_gate (
    .clk     (clk),
    .en      (count_en),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst_local) begin
      count_triangles <= '0;
    end else begin
      count_triangles <= count_triangles + 32'd1;
    end
  end

  // outputs
  assign s_vtx_tready = ready;
  assign lane_valid   = held_lane & {NUM_LANES{held_valid & !stall}};
  assign lane_marker  = held_marker;
  assign tag_valid    = held_valid & !held_marker & !stall;
  assign tag_data     = held_tag;
  assign busy         = (slot_count != 2'd0) | held_valid | flush_pending;

endmodule
