# drz_band_t64_1_6: the 64-row derivative's band partition with the memory self-test (release 1.6), placed four times in drz_top_t64_1_6
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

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

# Outline: release 1.4's partition (2,625,464 um2) with the self-test logic added, at 52%
# utilization, its height kept so that four partitions still stack in release 1.4's top
[[goal]]
figure = "die_area_um2"
max = 2700000
