# drz_top, functional mode, 130 MHz speed grade (release 1.2)
#
# The west and east pins keep their external budgets (3.7 ns and 3.3 ns of
# the period outside), the ring keeps 16 ns of its 40 ns clock, and the
# scan pins keep 10% of the period (0.769 ns). The partitions' in_* and
# out_* paths are timed through the partition's 130 MHz models, whose
# share of each path is 60% of 7.692 ns (drz_band_130_func.sdc).
set clk_period 7.692
set ring_period 40.0

# Scan is idle in functional operation, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use outside test.
set_case_analysis 0 [get_ports test_mode]

source constraints/drz_top_130_common.sdc
