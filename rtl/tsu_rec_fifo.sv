module tsu_rec_fifo (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         test_en,

  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  output logic         fifo_stall,

  output logic [511:0] m_rec_tdata,
  output logic         m_rec_tvalid,
  input  logic         m_rec_tready,

  output logic         busy
);

  // level counts the memory entries claimed by accepted records, the held one
  // included, and falls when an entry is read. The stall register follows level
  // one cycle later and each unit's copy one more, so records still reach wr_valid
  // in the two cycles after level reaches the threshold, and the merge sends no
  // record after that. Entries leave the memory when read, and the spare, the port
  // register and the skid register hold records that no longer take an entry, so
  // the skid slice and its registered ready add no cycle to this. 128 - 2 = 126.
  localparam int STALL_LEVEL = 126;

  logic [6:0]   write_entry;
  logic [6:0]   read_entry;
  logic [7:0]   level;
  logic [7:0]   readable;
  logic         hold_valid;
  logic [6:0]   hold_entry;
  logic [511:0] hold_data;
  logic         landing;
  logic         landing_bank;
  logic         spare_valid;
  logic [511:0] spare_data;
  logic         out_valid;
  logic         skid_valid;

  // slice input, the spare before the landing record. The empty skid register is the
  // registered ready that the memory side sees, so m_rec_tready reaches only the slice.
  logic slice_ready;
  logic push;

  assign slice_ready = !skid_valid;
  assign push        = (spare_valid | landing) & slice_ready;

  // read issue: the spare and the landing record share one place unless the slice takes one. Whether a
  // record is readable and whether that place is free are kept in registers of their own, because the read
  // selects the memories' addresses
  logic read;
  logic any_readable;
  logic place_free;

  assign read = any_readable & place_free;

  // bank access, the read wins and a colliding write waits in the hold register.
  // A held write never meets the next read, which is in the other bank.
  logic [1:0] bank_read;
  logic [1:0] bank_hold;
  logic [1:0] bank_write;
  logic       collide;
  logic       same_bank;

  for (genvar b = 0; b < 2; b++) begin : g_access
    assign bank_read[b]  = read & (read_entry[0] == 1'(b));
    assign bank_hold[b]  = hold_valid & (hold_entry[0] == 1'(b));
    assign bank_write[b] = wr_valid & (write_entry[0] == 1'(b));
  end

  assign same_bank = read_entry[0] == write_entry[0];
  assign collide   = |(bank_read & bank_write);

  // next counts, the read selecting last among values taken from the registers alone
  logic [7:0] readable_less;
  logic [7:0] readable_more;
  logic [7:0] readable_more2;
  logic [1:0] gain_idle;
  logic [1:0] gain_read;
  logic [7:0] readable_idle;
  logic [7:0] readable_read;
  logic [7:0] readable_next;

  assign readable_less  = readable - 8'd1;
  assign readable_more  = readable + 8'd1;
  assign readable_more2 = readable + 8'd2;
  assign gain_idle      = 2'(hold_valid) + 2'(wr_valid);
  assign gain_read      = 2'(hold_valid) + 2'(wr_valid & !same_bank);

  always_comb begin
    case (gain_idle)
      2'd0:    readable_idle = readable;
      2'd1:    readable_idle = readable_more;
      default: readable_idle = readable_more2;
    endcase
    case (gain_read)
      2'd0:    readable_read = readable_less;
      2'd1:    readable_read = readable;
      default: readable_read = readable_more;
    endcase
  end

  assign readable_next = read ? readable_read : readable_idle;

  logic spare_next;
  logic skid_next;
  logic readable_any_next;
  logic place_free_next;

  assign spare_next        = (spare_valid | landing) & !push | spare_valid & landing;
  assign skid_next         = skid_valid & !m_rec_tready | skid_load;
  assign readable_any_next = read ? (readable_read != 8'd0) : (readable_idle != 8'd0);
  assign place_free_next   = !(spare_next | read) | !skid_next;

  logic [7:0] level_less;
  logic [7:0] level_more;
  logic [7:0] level_next;

  assign level_less = level - 8'd1;
  assign level_more = level + 8'd1;

  always_comb begin
    case ({wr_valid, read})
      2'b10:   level_next = level_more;
      2'b01:   level_next = level_less;
      default: level_next = level;
    endcase
  end

  // stall from level compared with constants, so only the final choice waits for the read
  logic stall_rise;
  logic stall_hold;
  logic stall_fall;
  logic stall_next;

  assign stall_rise = level >= 8'(STALL_LEVEL - 1);
  assign stall_hold = level >= 8'(STALL_LEVEL);
  assign stall_fall = level >= 8'(STALL_LEVEL + 1);

  always_comb begin
    case ({wr_valid, read})
      2'b10:   stall_next = stall_rise;
      2'b01:   stall_next = stall_fall;
      default: stall_next = stall_hold;
    endcase
  end

  // local reset, a cycle behind core_rst
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= core_rst;
  end

  logic control_en;
  logic control_clk;

  assign control_en = core_rst | rst_local | wr_valid | busy;

  tsu_clock_gate u_control_gate (
    .clk     (clk),
    .en      (control_en),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  // output slice, the only logic that m_rec_tready drives besides the free place for the next read
  logic out_load;
  logic skid_load;

  assign out_load  = (skid_valid | push) & (!out_valid | m_rec_tready);
  assign skid_load = push & out_valid & !m_rec_tready;

  // the port valid clears from core_rst, so it is low before the memory side enters reset
  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= out_valid & !m_rec_tready | skid_valid | push;
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst_local) begin
      write_entry  <= '0;
      read_entry   <= '0;
      level        <= '0;
      readable     <= '0;
      any_readable <= 1'b0;
      hold_valid   <= 1'b0;
      landing      <= 1'b0;
      spare_valid  <= 1'b0;
      place_free   <= 1'b1;
      fifo_stall   <= 1'b0;
    end else begin
      level        <= level_next;
      readable     <= readable_next;
      any_readable <= readable_any_next;
      hold_valid   <= wr_valid & collide;
      landing      <= read;
      spare_valid  <= spare_next;
      place_free   <= core_rst | place_free_next;
      fifo_stall   <= stall_next;
      if (wr_valid) begin
        write_entry <= write_entry + 7'd1;
      end
      if (read) begin
        read_entry <= read_entry + 7'd1;
      end
    end
  end

  // bank of the read in flight
  always_ff @(posedge control_clk) begin
    if (read) begin
      landing_bank <= read_entry[0];
    end
  end

  // hold register
  logic hold_en;
  logic hold_clk;

  assign hold_en = wr_valid & collide;

  tsu_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_en),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_entry <= write_entry;
    hold_data  <= wr_data;
  end

  // record memory, entry k in bank k mod 2, word k / 2
  logic [511:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         ce;
    logic         we;
    logic [5:0]   addr;
    logic [511:0] wdata;

    assign we    = bank_hold[b] | (bank_write[b] & !bank_read[b]);
    assign ce    = bank_read[b] | we;
    assign addr  = bank_read[b] ? read_entry[6:1] : (bank_hold[b] ? hold_entry[6:1] : write_entry[6:1]);
    assign wdata = bank_hold[b] ? hold_data : wr_data;

    for (genvar h = 0; h < 2; h++) begin : g_half
      tsu_sram_64x256 u_sram (
        .clk     (clk),
        .test_en (test_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata[256*h +: 256]),
        .rdata   (bank_data[b][256*h +: 256])
      );
    end
  end

  // output buffer: the spare, the port register and the skid register
  logic [511:0] landed;
  logic [511:0] slice_data;

  assign landed     = landing_bank ? bank_data[1] : bank_data[0];
  assign slice_data = spare_valid ? spare_data : landed;

  // every landing the slice does not take waits in the spare
  logic spare_en;
  logic spare_clk;

  assign spare_en = landing & (spare_valid | skid_valid);

  tsu_clock_gate u_spare_gate (
    .clk     (clk),
    .en      (spare_en),
    .test_en (test_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= landed;
  end

  // the skid and port registers take one clock gate for each 64-bit group, placed beside its group, so that
  // each gate sits late in the clock tree; m_rec_tready reaches these enables from the port
  logic [511:0] skid_data;

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic skid_clk;
    logic out_clk;

    tsu_clock_gate u_skid_gate (
      .clk     (clk),
      .en      (skid_load),
      .test_en (test_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data[64 * g +: 64] <= slice_data[64 * g +: 64];
    end

    tsu_clock_gate u_out_gate (
      .clk     (clk),
      .en      (out_load),
      .test_en (test_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      m_rec_tdata[64 * g +: 64] <= skid_valid ? skid_data[64 * g +: 64] : slice_data[64 * g +: 64];
    end
  end

  assign m_rec_tvalid = out_valid;
  assign busy         = (level != 8'd0) | landing | out_valid;

endmodule
