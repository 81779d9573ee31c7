# drz_band_1_5: the band partition of release 1.5 (memory BIST), placed four times in drz_top_1_5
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
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline: release 1.0's partition with the test logic added, at 52% utilization,
# its height kept so that four partitions still stack in release 1.1's top
[[goal]]
figure = "die_area_um2"
max = 1820000
