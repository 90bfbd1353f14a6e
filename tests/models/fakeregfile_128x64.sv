module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  int probe_id;
  string place;
  bit box_copy;
  logic [3:0] written [128];

  // a bank's copy of the boxes is no bin-list memory
  initial begin
    probe_id = -1;
    place = $sformatf("%m");
    box_copy = tsu_probe_pkg::names_box_copy(place);
    foreach (written[i]) begin
      written[i] = '0;
    end
    if (box_copy) begin
      tsu_probe_pkg::register_box_copy();
    end else begin
      probe_id = tsu_probe_pkg::register_binlist_memory();
    end
  end

  // masked write, 1 in wmask_in writes the bit
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      tsu_probe_pkg::note_binlist_write(probe_id);
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask_in[16 * lane +: 16] == 16'hffff) begin
          written[waddr_in][lane] = 1'b1;
        end
      end
    end
  end

  // nonblocking write above, so a read of the written address gets the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (box_copy) begin
        tsu_probe_pkg::note_copy_read(int'(raddr_in), written[raddr_in] == 4'hf, place);
        written[raddr_in] = '0;
      end
    end
  end

endmodule
