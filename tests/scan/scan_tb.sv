`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 17;
  localparam int HCLK_CHAIN = 16;

  logic                clk = 1'b0;
  logic                hclk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  int                  length [CHAINS];
  int                  compare_bits = 256;
  int                  errors = 0;
  int                  longest = 0;

  // both chains' clocks at the shift rate of 100 MHz, hclk a third of a period late
  always #5.0 clk = !clk;

  initial begin
    #3.3;
    forever #5.0 hclk = !hclk;
  end

  tsu dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (1'b1),
    .hresetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // each chain shifts a random stream; a bit leaves scan_out after as many edges as
  // the chain has flops, inverted once per flop
  bit pushed [CHAINS][$];
  int edges [CHAINS];
  int compared [CHAINS];

  task automatic shift(int chain);
    int due;
    edges[chain]++;
    due = edges[chain] - length[chain];
    if (due >= 0 && compared[chain] < compare_bits) begin
      if (scan_out[chain] !== (pushed[chain][due] ^ length[chain][0])) begin
        if (errors < 10) begin
          $display("scan_tb: chain %0d bit %0d: scan_out %b, expected %b", chain, due, scan_out[chain],
                   pushed[chain][due] ^ length[chain][0]);
        end
        errors++;
      end
      compared[chain]++;
    end
    pushed[chain].push_back(1'($urandom));
    scan_in[chain] = pushed[chain][$];
  endtask

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != HCLK_CHAIN) begin
        shift(chain);
      end
    end
  end

  always @(negedge hclk) begin
    shift(HCLK_CHAIN);
  end

  initial begin
    void'($value$plusargs("compare_bits=%d", compare_bits));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan_tb: no +length_%0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      pushed[chain].push_back(1'($urandom));
      scan_in[chain] = pushed[chain][0];
    end

    repeat (longest + compare_bits + 2) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != compare_bits) begin
        $display("scan_tb: chain %0d had %0d of %0d bits checked", chain, compared[chain], compare_bits);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("scan_tb: %0d chains of up to %0d flops, %0d bits each checked at scan_out", CHAINS, longest,
               compare_bits);
      $display("SCAN PASS");
    end else begin
      $error("scan_tb: %0d bits wrong", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
