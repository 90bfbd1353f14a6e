module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;
  int probe_id;

  initial begin
    probe_id = tsu_probe_pkg::register_clock_gate($sformatf("%m"));
  end

  // latch open while the clock is low, as in the kit cell
  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

  always @(posedge CLK) begin
    if (enabled) begin
      tsu_probe_pkg::note_gate_open(probe_id);
    end
  end

endmodule
