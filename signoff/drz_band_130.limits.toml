# drz_band_130: the 130 MHz speed grade of the band partition, placed four times in drz_top_130
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: the frozen netlist's cells and four SRAMs at 52% utilization, about 3:1
[[goal]]
figure = "die_area_um2"
max = 1760000
