# Global routing, timing repair on the routes and antenna repair

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/report.tcl
set_thread_count $layout_thread_count

# The tree is built, so port budgets count from its mean arrival
set ::clock_tree_built 1
load_stage cts $repair_corners
set_propagated_clock [all_clocks]

# The flow times functional mode with the scan enable free, so that the
# shift paths from each flop to the next get their hold repair too.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Antenna cells at the partitions
#
# The partition's abstract has no antenna values, so the top's wires to
# its pins would pass check_antennas and still break the rule in the GDS.
# A diode goes beside each partition input and beside each gate that a
# partition output drives.
if {[info exists partition_master]} {
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set diode_width [microns [$diode_master getWidth]]
  set diodes 0
  foreach partition [insts_of_master $partition_master] {
    set partition_x0 [microns [[$partition getBBox] xMin]]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend places [list [expr {$partition_x0 - $partition_halo_x - 2 * $diode_width}] [microns $y]]
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $partition} {
            set box [[$load getInst] getBBox]
            lappend places [list [microns [$box xMin]] [microns [$box yMin]]]
          }
        }
      }
      foreach place $places {
        lassign $place x y
        set diode [odb::dbInst_create [block] $diode_master "antenna_diode_$diodes"]
        $diode setLocation [dbu $x] [dbu $y]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
      }
    }
  }
  puts "global route: $diodes antenna cells at the partitions"
  global_connect
  detailed_placement
  check_placement -verbose
}

# Global route
#
# Each route is accepted with overflow, so that its congestion report can
# be read, and the stage then stops on any overflow: detailed routing
# never starts from one.
proc route_overflow {args} {
  with_output_to_variable text {global_route {*}$args}
  puts $text
  set overflow ""
  foreach line [split $text "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> overflow
  }
  if {$overflow eq ""} {
    error "global route printed no congestion total"
  }
  if {$overflow > 0} {
    save_stage global_route_congested
    error "global route overflow $overflow, see [file join $::out_dir congestion.rpt]"
  }
  return $overflow
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set overflow [route_overflow -verbose -allow_congestion -congestion_report_file $out_dir/congestion.rpt]

# Repair on the routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set overflow [route_overflow -end_incremental -verbose -allow_congestion]
check_placement -verbose

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
global_connect
set antenna_violations [check_antennas -report_file $out_dir/global_route_antenna.rpt]

# Reports
estimate_parasitics -global_routing
report_stage_paths global_route
record_stage global_route [dict create overflow $overflow antenna $antenna_violations]

save_stage global_route
