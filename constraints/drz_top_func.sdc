# drz_top, functional mode
set clk_period 8.695
set ring_period 40.0

# Scan is idle in functional operation, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use outside test.
set_case_analysis 0 [get_ports test_mode]

source constraints/drz_top_common.sdc
