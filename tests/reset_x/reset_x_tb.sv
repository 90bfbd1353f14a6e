`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.6779;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real CORE_RESET_NS = 10.0;
  localparam int FABRIC_RESET_CYCLES = 2;
  localparam int CORE_CHECK_CYCLES = 300;
  localparam int FABRIC_CHECK_CYCLES = 80;
  localparam int READY_LIMIT_CYCLES = 100;
  localparam logic [31:0] ID_VALUE = 32'h5453_5501;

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
  logic m_rec_tready = 1'b1;
  logic [63:0] m_bin_tdata;
  logic [7:0] m_bin_tkeep;
  logic [7:0] m_bin_tuser;
  logic m_bin_tlast;
  logic m_bin_tvalid;
  logic m_bin_tready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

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

  int unsigned seed = 1;
  bit skip_core_reset = 1'b0;
  real hclk_phase_ns;
  int errors = 0;
  int core_checks = 0;
  int fabric_checks = 0;

  // checking starts at the edge at which each side resets
  bit core_judged = 1'b0;
  bit fabric_judged = 1'b0;
  bit core_in_reset = 1'b0;
  int core_low_edges = 0;
  int ready_rises = 0;
  bit ready_seen = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors >= 10) begin
      $display("RESET_X FAIL errors=%0d", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  // clocks
  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.001;
    #(hclk_phase_ns);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // the units reset at the fourth clk edge after rst_n falls
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges == 4) begin
        core_judged = 1'b1;
        core_in_reset = 1'b1;
      end
    end else begin
      core_low_edges = 0;
    end
  end

  // the fabric side resets at the first hclk edge that sees hresetn low
  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_judged = 1'b1;
    end
  end

  // sampled in the middle of each cycle
  always @(negedge clk) begin
    if (core_judged) begin
      core_checks++;
      if ($isunknown({s_vtx_tready, m_rec_tvalid, m_bin_tvalid})) begin
        fail($sformatf("unknown control output in clk: s_vtx_tready %b m_rec_tvalid %b m_bin_tvalid %b",
                       s_vtx_tready, m_rec_tvalid, m_bin_tvalid));
      end else if (core_in_reset && (s_vtx_tready || m_rec_tvalid || m_bin_tvalid)) begin
        fail($sformatf("stream control high during core reset: s_vtx_tready %b m_rec_tvalid %b m_bin_tvalid %b",
                       s_vtx_tready, m_rec_tvalid, m_bin_tvalid));
      end
      if (rst_n && s_vtx_tready === 1'b1 && !ready_seen) begin
        ready_seen = 1'b1;
        ready_rises++;
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_judged) begin
      fabric_checks++;
      if ($isunknown({hreadyout, hresp})) begin
        fail($sformatf("unknown control output in hclk: hreadyout %b hresp %b", hreadyout, hresp));
      end
    end
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_slot();
    @(posedge hclk);
    #(HCLK_PERIOD_NS * 0.2);
  endtask

  // rst_n low for the minimum length, away from the clk edges
  task automatic core_reset();
    @(posedge clk);
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b0;
    ready_seen = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  endtask

  // hresetn low across the minimum number of hclk edges, released after an edge
  task automatic fabric_reset();
    hclk_slot();
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) hclk_slot();
    hresetn = 1'b1;
  endtask

  task automatic wait_ready(string where);
    int cycles = 0;
    core_in_reset = 1'b0;
    while (!ready_seen && cycles < READY_LIMIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (!ready_seen) begin
      fail($sformatf("%s: s_vtx_tready still low %0d clk cycles after rst_n rose", where, READY_LIMIT_CYCLES));
    end
  endtask

  task automatic read_id(string where);
    hclk_slot();
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h020;
    hwrite = 1'b0;
    hclk_slot();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    #(HCLK_PERIOD_NS * 0.7);
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== ID_VALUE) begin
      fail($sformatf("%s: ID reads %h with hreadyout %b hresp %b", where, hrdata, hreadyout, hresp));
    end
  endtask

  function automatic void note_data(string where);
    $display("NOTE %s: m_bin_tlast %b, m_rec_tdata %s, m_bin_tdata %s, hrdata %s", where, m_bin_tlast,
             $isunknown(m_rec_tdata) ? "unknown" : "known", $isunknown(m_bin_tdata) ? "unknown" : "known",
             $isunknown(hrdata) ? "unknown" : "known");
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    skip_core_reset = $test$plusargs("skip_core_reset");
    void'($urandom(seed));
    hclk_phase_ns = real'($urandom_range(2499)) / 1000.0;
    $display("NOTE seed %0d, hclk phase %0.3f ns%s", seed, hclk_phase_ns, skip_core_reset ? ", core reset skipped" : "");
    if (skip_core_reset) begin
      rst_n = 1'b1;
    end

    // the simulator must start every flop unknown
    #0.01;
    if (!$isunknown(s_vtx_tready) || !$isunknown(m_rec_tvalid) || !$isunknown(m_bin_tvalid)) begin
      fail($sformatf("the port flops did not start unknown: s_vtx_tready %b m_rec_tvalid %b m_bin_tvalid %b",
                     s_vtx_tready, m_rec_tvalid, m_bin_tvalid));
    end

    // both resets from power-up, each at its minimum length
    fork
      begin
        if (!skip_core_reset) begin
          #(CORE_RESET_NS - 0.01);
          rst_n = 1'b1;
        end
      end
      begin
        repeat (FABRIC_RESET_CYCLES) hclk_slot();
        hresetn = 1'b1;
      end
    join
    if (skip_core_reset) begin
      core_judged = 1'b1;
    end
    wait_ready("power-up");
    clk_cycles(CORE_CHECK_CYCLES);
    note_data("after power-up");
    read_id("after power-up");

    // core reset alone
    core_reset();
    wait_ready("core reset");
    clk_cycles(CORE_CHECK_CYCLES);
    note_data("after a core reset");

    // fabric reset alone
    fabric_reset();
    repeat (FABRIC_CHECK_CYCLES) @(posedge hclk);
    read_id("after a fabric reset");

    // both together, fabric released first
    fork
      core_reset();
      fabric_reset();
    join
    wait_ready("both resets");
    clk_cycles(CORE_CHECK_CYCLES);
    read_id("after both resets");

    $display("NOTE %0d clk and %0d hclk samples checked, s_vtx_tready rose after %0d core resets",
             core_checks, fabric_checks, ready_rises);
    if (core_checks < 3 * CORE_CHECK_CYCLES || fabric_checks < 2 * FABRIC_CHECK_CYCLES) begin
      fail("too few samples checked");
    end
    if (errors > 0) begin
      $display("RESET_X FAIL errors=%0d", errors);
      $fatal(1, "reset_x failed");
    end
    $display("RESET_X PASS");
    $finish;
  end

  initial begin
    #20000.0;
    fail("watchdog: the run did not end in 20 us");
    $display("RESET_X FAIL errors=%0d", errors);
    $fatal(1, "watchdog");
  end

endmodule
