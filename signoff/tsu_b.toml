include = "signoff/tsu_b.limits.toml"
name = "tsu_b"
design = "design_b.json"
patience = 2

[files]
synth = "build/tsu_b/synth/tsu.v"
def = "build/tsu_b/flow/export/final.def"
gds = "build/tsu_b/flow/export/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

# hresetn is released on hclk and timed with the ahb-lite inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]

# in shift the streams and the fabric port keep their functional budgets, so that no path is left untimed
[[timing.port]]
name = "s_vtx_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "m_rec_*"
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "m_bin_*"
modes = ["shift"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn", "hrdata", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan ports at 30% of their chain's period
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after placement"

[power]
workload = "test=workload"

# bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "sequential and non-sequential transfers are served alike, so htrans[1] alone tells a transfer from idle or busy"

[[allow]]
what = "unread_input"
names = ["hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]",
         "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has bits 15:10 or 31:26; the scissor fields are 10 bits at 9:0 and 25:16"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the core reset past its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, released through a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["u_cdc.fabric_rst"]
reason = "fabric reset, registered on hclk (hresetn is released on hclk) and brought into clk by a reset synchronizer to clear the core side of the crossings"

[[crossing]]
scheme = "reset"
from = ["u_cdc.u_core_reset.q"]
reason = "core reset, brought into hclk by a reset synchronizer to clear the fabric side of the crossings"

[[crossing]]
scheme = "synchroniser"
from = ["*.config_req", "*.status_ack"]
reason = "toggles of the configuration request and of the status acknowledge, from hclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["*.config_ack", "*.status_req"]
reason = "toggles of the configuration acknowledge and of the status request, from clk into hclk"

[[crossing]]
scheme = "qualified"
from = ["*.hold_cfg*", "*.hold_flush"]
reason = "configuration hold register, copied into clk only when the synchronized request has toggled"

[[crossing]]
scheme = "qualified"
from = ["*.hold_busy", "*.hold_ready", "*.hold_triangles*", "*.hold_survivors*", "*.hold_batches*"]
reason = "status hold register, copied into hclk only when the synchronized request has toggled"

# clock gates that the bench judges closed in idle windows (all but the status crossing's three)
[[goal]]
figure = "bench_clock_gates_judged"
min = 254
