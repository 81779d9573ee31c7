# drz_top_t64_1_6: release 1.6's top over four drz_band_t64_1_6, a drop-in for release 1.4's top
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

# 16 frames of 34 x 34 patches (18,496 pixel cycles) and a 1,024-cycle drain
# is 19,520 cycles; 128 more for the header beats and fill
[[goal]]
figure = "bench_tile_cycles"
max = 19648

# Memory self-test of all 16 bank SRAMs at once (1,024 words each), closing clear included
[[goal]]
figure = "bench_mbist_cycles"
max = 32768

# Release 1.4's outline: four partitions stacked with 30 um channels, in a square die
[[goal]]
figure = "die_area_um2"
max = 16800000
