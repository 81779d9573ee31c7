# drz_top_1_5: release 1.5's top over four drz_band_1_5, a drop-in for release 1.1's top
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_tile_cycles"
max = 10432

# Memory self-test of all 16 bank SRAMs at once, closing clear included
[[goal]]
figure = "bench_mbist_cycles"
max = 16384

# Release 1.1's outline: four partitions stacked with 30 um channels, in a square die
[[goal]]
figure = "die_area_um2"
max = 11400000
