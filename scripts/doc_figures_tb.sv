// Measures figures that the interface and specification state: the record latency, the beats that the
// front end takes while m_rec_tready is held low, and the first configuration landing after hresetn rises
// later than rst_n, over hclk phases. It checks nothing: make doc-figures prints what it measures.
`timescale 1ps / 1ps

module doc_figures_tb;

  localparam int CLK_PS  = 678;
  localparam int HCLK_PS = 2500;
  localparam int PHASES  = 25;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int   hclk_offset = 0;

  logic [255:0] s_vtx_tdata = '0;
  logic         s_vtx_tvalid = 1'b0;
  logic         s_vtx_tready;
  logic         s_vtx_tlast = 1'b0;
  logic [511:0] m_rec_tdata;
  logic         m_rec_tvalid;
  logic         m_rec_tready = 1'b1;
  logic [63:0]  m_bin_tdata;
  logic [7:0]   m_bin_tkeep;
  logic [7:0]   m_bin_tuser;
  logic         m_bin_tlast;
  logic         m_bin_tvalid;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [16:0]  scan_out;

  always #(CLK_PS / 2) clk = !clk;
  initial begin
    void'($value$plusargs("hclk_offset=%d", hclk_offset));
    #(hclk_offset);
    forever #(HCLK_PS / 2) hclk = !hclk;
  end

  tsu dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .s_vtx_tdata (s_vtx_tdata), .s_vtx_tvalid (s_vtx_tvalid), .s_vtx_tready (s_vtx_tready),
    .s_vtx_tlast (s_vtx_tlast),
    .m_rec_tdata (m_rec_tdata), .m_rec_tvalid (m_rec_tvalid), .m_rec_tready (m_rec_tready),
    .m_bin_tdata (m_bin_tdata), .m_bin_tkeep (m_bin_tkeep), .m_bin_tuser (m_bin_tuser),
    .m_bin_tlast (m_bin_tlast), .m_bin_tvalid (m_bin_tvalid), .m_bin_tready (1'b1),
    .hsel (1'b0), .haddr ('0), .htrans ('0), .hwrite (1'b0), .hsize (3'd2), .hwdata ('0), .hready (1'b1),
    .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  logic [256:0] beats [0:4095];
  longint clk_count = 0;
  always @(posedge clk) clk_count <= clk_count + 1;

  // clk edges from an hclk edge at time t to the clk edge after which a signal is first high
  task automatic edges_until(ref logic signal, input longint from_ps, output int edges, output longint ps);
    edges = 0;
    while (1) begin
      @(posedge clk);
      edges++;
      #1;
      if (signal === 1'b1) break;
      if (edges > 1000) begin
        $display("FIGURE_FAIL no rise within 1000 clk edges");
        $finish;
      end
    end
    ps = $time - from_ps;
  endtask

  initial begin
    string test = "latency";
    int    edges;
    longint ps;
    longint accepted;
    longint idle;
    longint hclk_edge_ps;
    int     gap = 0;
    void'($value$plusargs("test=%s", test));
    $readmemh("tests/cases/workload/beats.hex", beats);

    if (test == "hresetn_after_rst_n") begin
      // the core leaves reset first; hresetn rises later, just after an hclk edge
      #(20000);
      @(posedge clk) rst_n <= 1'b1;
      repeat (100) @(posedge clk);
      @(posedge hclk) #1 hresetn <= 1'b1;
      @(posedge hclk) hclk_edge_ps = $time;  // the first hclk edge that sees hresetn high
      fork
        begin
          automatic int e;
          automatic longint p;
          edges_until(dut.u_cdc.cfg_valid, hclk_edge_ps, e, p);
          $display("FIGURE landing_after_hresetn_edge clk_edges %0d ps %0d offset %0d", e, p, hclk_offset);
        end
        begin
          automatic int e;
          automatic longint p;
          edges_until(s_vtx_tready, hclk_edge_ps, e, p);
          $display("FIGURE tready_after_hresetn_edge clk_edges %0d ps %0d offset %0d", e, p, hclk_offset);
        end
      join
      $finish;
    end

    // both resets, then the defaults land and the vertex stream opens
    #(20000);
    @(posedge hclk) #1 hresetn <= 1'b1;
    @(posedge clk) rst_n <= 1'b1;
    wait (s_vtx_tready === 1'b1);
    repeat (20) @(posedge clk);

    // record latency, with the record FIFO empty: clk edges from the edge that accepts the beat to the
    // edge after which its record is valid
    @(posedge clk) begin
      s_vtx_tdata  <= beats[0][255:0];
      s_vtx_tlast  <= beats[0][256];
      s_vtx_tvalid <= 1'b1;
    end
    do @(posedge clk); while (!(s_vtx_tvalid && s_vtx_tready));
    s_vtx_tvalid <= 1'b0;
    edges = 0;
    while (1) begin
      @(posedge clk);
      edges++;
      #1;
      if (m_rec_tvalid === 1'b1) break;
    end
    $display("FIGURE record_latency_clk_edges %0d", edges);
    repeat (50) @(posedge clk);

    // beats taken with m_rec_tready held low, every one a survivor, offered every gap + 1 cycles
    void'($value$plusargs("gap=%d", gap));
    m_rec_tready <= 1'b0;
    accepted = 0;
    idle = 0;
    s_vtx_tdata  <= beats[1][255:0];
    s_vtx_tlast  <= beats[1][256];
    s_vtx_tvalid <= 1'b1;
    while (idle < 2000) begin
      @(posedge clk);
      if (s_vtx_tvalid && s_vtx_tready) begin
        accepted++;
        idle = 0;
        if (gap > 0) begin
          s_vtx_tvalid <= 1'b0;
          repeat (gap) @(posedge clk);
          s_vtx_tvalid <= 1'b1;
        end
        s_vtx_tdata <= beats[1 + accepted][255:0];
        s_vtx_tlast <= beats[1 + accepted][256];
        if (beats[1 + accepted][256] || accepted >= 255) begin
          $display("FIGURE_FAIL the beats reached a batch end (%0d)", accepted);
          $finish;
        end
      end else begin
        idle++;
      end
    end
    $display("FIGURE beats_taken_with_m_rec_tready_low %0d gap %0d", accepted, gap);
    $finish;
  end

endmodule
