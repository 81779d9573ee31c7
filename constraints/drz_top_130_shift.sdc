# drz_top, scan shift mode, 130 MHz speed grade (release 1.2)
#
# Shift runs at 25 MHz in both speed grades; only the bound on the clock
# crossings (drz_top_130_common.sdc) follows the functional period.
set clk_period 40.0
set ring_period 40.0

# Shift mode holds scan_en high, so only the chains are timed at the flops.
set_case_analysis 1 [get_ports scan_en]
# Scan runs with the reset synchronizers bypassed, as the tester controls the resets.
set_case_analysis 1 [get_ports test_mode]

source constraints/drz_top_130_common.sdc
