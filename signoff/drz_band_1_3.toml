include = "signoff/drz_band_130.limits.toml"
design = "designs/drz_band_1_3.json"
# Release 1.3: release 1.2's partition with spare cells, a new base for
# metal-only changes

[files]
synth = "build/synth/drz_band.v"
def = "build/drz_band_1_3/final.def"
gds = "build/drz_band_1_3/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/drz_band_130_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drz_band_shift.sdc"]

# The kit's extra DRC rules are left out of whole runs, as at a release of a
# block of over 10,000 cells. make drc-extra-band runs them on their own.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the partition, from the top's registers beside each edge
# (derivation in constraints/drz_band_common.sdc): 40% of the 7.692 ns period
# outside in functional mode, and 40% of the shift period, 20% on the scan
# pins.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.0768]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.0768]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0768]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0768]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.stages"]
reason = "the raw core reset, asserted asynchronously and released through the partition's own synchronizer"

# Release 1.2's routed partition as make rebuilds it
[frozen]
start = "build/drz_band_130/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3's partition is a drop-in for release 1.2's, at the same outline and pins"
