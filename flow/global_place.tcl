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
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  > $out_dir/check_setup.rpt
set gaps [open $out_dir/check_setup.rpt]
set found [regexp -all -line {^Warning} [read $gaps]]
close $gaps
if {$found > 0 && $stop_on_constraint_gaps} {
  error "$found kinds of constraint gap, listed in $out_dir/check_setup.rpt"
}

save_stage global_place
