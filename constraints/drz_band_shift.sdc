# drz_band, scan shift mode
set clk_period 40.0
set scan_share 0.2

# Shift mode holds scan_en high, so only the chains are timed at the flops.
set_case_analysis 1 [get_ports scan_en]
# Scan runs with the reset synchronizers bypassed, as the tester controls rst_n.
set_case_analysis 1 [get_ports test_mode]

source constraints/drz_band_common.sdc
