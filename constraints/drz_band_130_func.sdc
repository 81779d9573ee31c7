# drz_band, functional mode, 130 MHz speed grade (release 1.2)
#
# Release 1.0's functional constraints at a period of 7.692 ns. The port
# budgets are the same shares of the period as in drz_band_func.sdc: 40%
# outside (3.077 ns) and 60% inside (4.615 ns) on every in_* and out_* pin,
# and 40% on the scan pins. Shift mode runs at 25 MHz in both speed grades
# and keeps drz_band_shift.sdc.
set clk_period 7.692
set scan_share 0.4

# Scan is idle in functional operation, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use outside test.
set_case_analysis 0 [get_ports test_mode]

source constraints/drz_band_common.sdc
