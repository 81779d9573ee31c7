# drz_band_t64: the 64-row derivative's band partition (four 1024 x 32 banks), placed four times in drz_top_t64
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

# Outline: the released partition's cells (about 235,000 um2 synthesized, 1.25 for scan,
# tree and repair) and four 1024 x 32 SRAMs (4 x 685.49 x 385.37 um) at 52% utilization:
# core about 2.60 mm2, die about 2.63 mm2 at any aspect near 3:1, with 1.3% headroom
[[goal]]
figure = "die_area_um2"
max = 2660000
