# Clock tree, then timing repair at the slow and fast corners

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/report.tcl
set_thread_count $layout_thread_count
load_stage placed $repair_corners

# The flow times functional mode with the scan enable free, so that the
# shift paths from each flop to the next get their hold repair too.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
record_stage placed

# Clock tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew
report_cts -out_file $out_dir/cts_tree.rpt

# Clock nets left without a tree
#
# The tree builder may leave a gated clock of a few registers driven
# straight from its gate. Each such net gets one buffer, so that every
# register is clocked through the tree.
set sinks_of [dict create]
set net_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict lappend sinks_of [get_full_name $net] $pin
  dict set net_of [get_full_name $net] $net
}
set buffered 0
dict for {name pins} $sinks_of {
  set net [dict get $net_of $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set driver_cell port
  if {$driver ne ""} {
    set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
  }
  if {[string match "sg13g2_buf*" $driver_cell] || [string match "sg13g2_inv*" $driver_cell]} {
    continue
  }
  insert_buffer -net $net -buffer_cell $small_clock_buffer \
    -buffer_name clock_leaf_buffer -net_name clock_leaf_net
  puts "cts: one buffer on $name, [llength $pins] registers driven by $driver_cell"
  incr buffered
}
puts "cts: $buffered clock nets buffered by hand"

# Port budgets follow the tree
#
# The SDC is read again with the tree built, so that every port delay
# counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
file delete $out_dir/cts_clock.rpt
foreach corner $repair_corners {
  report_clock_skew -scenes $corner -digits 3 >> $out_dir/cts_clock.rpt
  report_clock_latency -scenes $corner -digits 3 >> $out_dir/cts_clock.rpt
}
report_stage_paths cts
record_stage cts

save_stage cts
