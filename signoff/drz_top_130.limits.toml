# drz_top_130: the 130 MHz speed grade of the top: stream input, stack sequencer, register ring, output registers, four drz_band_130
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
period_ns = 7.692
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

# Outline at RTL freeze: four partitions stacked with 30 um channels, in a square die
[[goal]]
figure = "die_area_um2"
max = 11400000
