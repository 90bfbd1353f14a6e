kind = "block"
kit = "asap7"

# twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

# fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.060, 0.060]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.060, 0.060]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# vertex stream
[[timing.port]]
name = "s_vtx_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# record stream
[[timing.port]]
name = "m_rec_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# bin-list stream
[[timing.port]]
name = "m_bin_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

# ahb-lite
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# batch of 256 primitives, 1,024 pairs spread evenly, two lanes
[[goal]]
figure = "bench_batch_cycles"
max = 620

# sustained scatter with back-to-back same-tile hits
[[goal]]
figure = "bench_scatter_pairs_per_cycle"
min = 4.0

# first bin-list word after scatter end, without contention
[[goal]]
figure = "bench_binlist_first_word_cycles"
max = 5

# outline frozen at rtl freeze: 3:2 die of 280.638 x 187.920 um, long edge north, from 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 52738

# the same batch on orders spread evenly over the banks but not over the box words
[[goal]]
figure = "bench_uneven_batch_cycles"
max = 620

# the worst evenly spread orders found, alone and in sequence
[[goal]]
figure = "bench_adverse_batch_cycles"
max = 620
