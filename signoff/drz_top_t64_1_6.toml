include = "signoff/drz_top_t64_1_6.limits.toml"
design = "designs/drz_top_t64_1_6.json"
# Release 1.6: release 1.4's top with the self-test registers, over four
# drz_band_t64_1_6, a drop-in for release 1.4's top. Modes, ports and
# crossings are release 1.4's.
patience = 3

[files]
synth = "build/release_1_6/synth/drz_top.v"
def = "build/drz_top_t64_1_6/final.def"
gds = "build/drz_top_t64_1_6/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/drz_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/drz_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = "tb/drz_sram_2p_1024x32_model.sv"

[[macro]]
name = "drz_band"
lef = "build/drz_band_t64_1_6/drz_band.lef"
gds = "build/drz_band_t64_1_6/final.gds"
lib = { slow = "build/drz_band_t64_1_6/drz_band_slow.lib", typical = "build/drz_band_t64_1_6/drz_band_typ.lib", fast = "build/drz_band_t64_1_6/drz_band_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports: 10% of the period outside, on the chain's own clock
[[timing.port]]
name = "scan_in[35]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[35]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.8695]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.8695]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ring_acknowledge", "u_ring_node.request"]
reason = "four-phase handshake of the register ring: the request into clk and the acknowledge back into clk_ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_write", "u_ring_node.core_write_data", "u_ring_node.core_address"]
reason = "held by the ring node from before the request rises until the acknowledge falls; the core reads them only on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_read_data"]
reason = "held by the core from the access until the next one; the ring node takes it only after the synchronized acknowledge has risen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.stages", "u_ring_node.u_core_reset_view.stages"]
reason = "the core reset, asserted asynchronously, released through the core's synchronizer, and seen by the ring node through a synchronizer that it sets at once"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_ring_node.u_reset_sync.stages"]
reason = "the ring reset, asserted asynchronously and released through the ring node's synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_band*.rst_n"]
reason = "each partition releases the raw core reset through its own synchronizer, checked by the partition's sign-off"

# Release 1.4's routed top as make rebuilds it
[frozen]
start = "build/drz_top_t64/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6's top is a drop-in for release 1.4's, so the chip keeps its outline, ports, pin shapes and pin order and changes nothing but the block"

# Planted faults of the self-test controller, each a patch on the patched
# copy's rtl/drz_mbist.sv that the bench must catch

[[fault]]
patch = "tests/faults/mbist_1_6_compare_never_fails.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mbist_1_6_descending_run_ascending.patch"
fails = "bench"
