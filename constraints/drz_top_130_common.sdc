# drz_top constraints common to both modes, 130 MHz speed grade (release 1.2)
#
# Release 1.0's drz_top_common.sdc with one change: the crossings between
# clk and clk_ring are bounded by one functional core period of this grade,
# 7.692 ns, in place of 8.695 ns. Set clk_period and ring_period first.

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival clk_ring]

# Input stream (west)
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 3.7 $stream_in
set_input_delay {*}$core_outside -min 0.0 $stream_in
set_output_delay {*}$core_outside -max 3.7 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Output stream (east)
set_output_delay {*}$core_outside -max 3.3 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports m_axis_*]

# Register ring (north)
set_input_delay {*}$ring_outside -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Scan chains (south)
# Bits 34:0 are the partitions' chains and the top's clk chains, bit 35 the
# clk_ring chain. The tester gets 10% of the period at each end, which leaves
# most of it to the wire between the south pins and a partition edge.
set scan_share 0.1
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {$scan_share * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {$scan_share * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[35]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[35]}]
set_output_delay {*}$ring_outside -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[35]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[35]}]

# Resets and crossings
# One functional core period bounds the crossings in both modes. The resets
# get one period of the mode's core clock: in shift mode test_mode bypasses
# the synchronizers, so rst_n reaches every reset pin of the partitions
# through their trees, as the partition's own shift constraints allow.
set async_bound 7.692
set reset_bound $clk_period

# rst_n and rst_ring_n are asserted asynchronously and released through a
# synchronizer in each domain (bypassed in test_mode), inside the partitions
# too, so no clock edge times them. Their delay to the reset pins is bounded.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
# Same reason: no hold relation exists on an asynchronous input.
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# clk and clk_ring are asynchronous. Every path between them ends at a
# two-flop synchronizer or reads address and data that the four-phase
# handshake holds still, so only the delay is bounded.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
# Same crossing reason, for the acknowledge and read data back to the ring node.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
# Asynchronous clocks have no hold relation across the synchronizers.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
# Same reason, in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
