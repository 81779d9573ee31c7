include = "signoff/drz_band_t64_1_6.limits.toml"
design = "designs/drz_band_t64_1_6.json"
# Release 1.6: release 1.4's partition with the memory self-test controller
# over its four 1024 x 32 banks. Modes, ports and crossings are release 1.4's.

[files]
synth = "build/release_1_6/synth/drz_band.v"
def = "build/drz_band_t64_1_6/final.def"
gds = "build/drz_band_t64_1_6/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/drz_band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drz_band_shift.sdc"]

# The kit's extra DRC rules are left out of whole runs, as at a release of a
# block of over 10,000 cells. make drc-extra-band runs them on their own.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = "tb/drz_sram_2p_1024x32_model.sv"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the partition, from the top's registers beside each edge
# (derivation in constraints/drz_band_common.sdc): 40% of the period outside
# in functional mode, and 40% of the shift period, 20% on the scan pins. The
# self-test's start, done and fail ports are in_* and out_* ports too.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.478]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.478]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.478]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.478]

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

# Planted faults of the self-test controller, each a patch on the patched
# copy's rtl/drz_mbist.sv that the bench must catch

[[fault]]
patch = "tests/faults/mbist_1_6_compare_never_fails.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_1_6_descending_run_ascending.patch"
fails = "bench"
