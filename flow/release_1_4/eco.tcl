# Last repair on a routed level: input ports without a buffer of their own

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/report.tcl
source $flow_dir/eco/procs.tcl
set_thread_count $layout_thread_count

set ::clock_tree_built 1
read_timing_views $repair_corners
read_db $::env(FLOW_ECO_START)
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -start_incremental
set removed_fill [remove_fill $fill_cells]
set released_names [lmap inst [[block] getInsts] {$inst getName}]

# Input port buffers
#
# Timing repair after the tree may hang a logic load straight on an input
# port beside the port's own buffer, and sign-off wants a buffer between
# every switching port and its logic. Such a port gets a new buffer that
# takes over all of its loads. Buffers, inverters, delay cells, antenna
# diodes and partition pins on a port are fine as they are, and clock ports
# and the constant ports are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered_ports {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $clock_ports || $name in $eco_case_ports} {
    continue
  }
  set loads 0
  set logic_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    set buffer_like [$master isBlock]
    foreach pattern $eco_port_load_cells {
      if {[string match $pattern [$master getName]]} {
        set buffer_like 1
      }
    }
    if {!$buffer_like} {
      incr logic_loads
    }
  }
  if {$logic_loads == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $eco_port_buffer \
    -buffer_name ${eco_prefix}port_buffer -net_name ${eco_prefix}port_net \
    -location [list [microns $x] [microns $y]]]
  touch $net
  lappend buffered_ports $name
  puts "eco: $name drove $logic_loads logic loads of $loads, now one new buffer drives them all"
}

# New cells, their sites and the nets that they cut
foreach inst [[block] getInsts] {
  if {[lsearch -exact $released_names [$inst getName]] < 0} {
    lappend eco_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        touch $net
      }
    }
  }
}
if {$eco_cells eq {}} {
  puts "eco: nothing to repair"
}
legalize_new_cells
set dropped_fill [restore_fill $removed_fill $fill_cells]
global_connect
check_placement -verbose

set touched [unroute_touched]
puts "eco: [llength $eco_cells] cells added, $touched released nets touched, ports buffered: $buffered_ports"
global_route -end_incremental -verbose

detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1
with_output_to_variable text {detailed_route -check_only -output_drc $out_dir/eco_route_drc.rpt}
puts $text
if {![regexp {Number of violations = (\d+)} $text -> drc_count]} {
  error "the router's check printed no violation count"
}
set antenna_violations [check_antennas -report_file $out_dir/eco_antenna.rpt]
save_stage routed

# Reports
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_paths eco
record_stage eco [dict create drc $drc_count antenna $antenna_violations]
if {$drc_count > 0 || $antenna_violations > 0} {
  error "eco: $drc_count routing and $antenna_violations antenna violations after the repair"
}
