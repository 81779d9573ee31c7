# Global placement, then scan stitching by location

source $::env(FLOW_DIR)/common.tcl
load_stage power_grid [list $timing_corner]

set_routing_layers -signal $signal_layers -clock $clock_layers

if {$place_timing_driven} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}

source $flow_dir/scan_stitch.tcl

# Constraint gaps
#
# Any gap stops the run where the design's settings ask for it, except the
# items that they exempt by name (constraint_gaps.tcl).
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  > $out_dir/check_setup.rpt
source $flow_dir/constraint_gaps.tcl
if {![info exists constraint_gap_exemptions]} {
  set constraint_gap_exemptions {}
}
lassign [check_constraint_gaps $out_dir/check_setup.rpt $constraint_gap_exemptions] gaps problems
set summary [open $out_dir/constraint_gaps.rpt w]
foreach exemption $constraint_gap_exemptions {
  puts $summary "exempt: $exemption"
}
foreach line [concat $problems $gaps] {
  puts $summary "gap: $line"
  puts "constraint gap: $line"
}
close $summary
if {[llength $problems]} {
  error "the constraint gap check could not be read, see $out_dir/constraint_gaps.rpt"
}
if {[llength $gaps] && $stop_on_constraint_gaps} {
  error "[llength $gaps] constraint gaps, listed in $out_dir/constraint_gaps.rpt"
}

save_stage global_place
