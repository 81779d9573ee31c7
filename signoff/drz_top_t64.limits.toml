# drz_top_t64: the 64-row derivative's top: stream input, stack sequencer, register ring, output registers, four drz_band_t64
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

# Outline: four partitions of about 2.63 mm2 and about 3:1 stacked with 30 um channels
# and 45 um stack margins in a square die: 15.6 mm2 at 3:1, 16.7 mm2 at 2.8:1
[[goal]]
figure = "die_area_um2"
max = 16800000
