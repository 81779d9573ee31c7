# Fill, detailed routing and the routed checks

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/report.tcl
set_thread_count $layout_thread_count

set ::clock_tree_built 1
load_stage global_route $repair_corners
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
#
# Fill goes in before detailed routing, so that the router sees every
# cell that the GDS will hold.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $out_dir/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Routed checks
with_output_to_variable text {detailed_route -check_only -output_drc $drc_report}
puts $text
if {![regexp {Number of violations = (\d+)} $text -> drc_count]} {
  error "the router's check printed no violation count"
}
set antenna_violations [check_antennas -report_file $out_dir/detail_route_antenna.rpt]

# The database is saved before extraction, which drops the router's patches
save_stage routed

# Reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_paths detail_route
record_stage detail_route [dict create drc $drc_count antenna $antenna_violations]
