# Placement repair at the slow corner, then legal placement

source $::env(FLOW_DIR)/common.tcl
load_stage global_place [list $timing_corner]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Read-data registers back to their pins
#
# The read leaves under 1 ns of the period, so each register that captures
# an SRAM's read data must sit close to its pin. Global placement can pull
# one away towards its loads; such a register is moved into the channel
# right in front of its pin, and the legalizer below finds it a site.
if {[info exists read_register_reach]} {
  foreach sram [insts_of_master $sram_master] {
    set sram_middle_y [expr {([[$sram getBBox] yMin] + [[$sram getBBox] yMax]) / 2}]
    foreach iterm [$sram getITerms] {
      if {![string match "B_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![[$inst getMaster] isSequential]} {
          continue
        }
        lassign [$load getAvgXY] found load_x load_y
        if {[microns [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]] <= $read_register_reach} {
          continue
        }
        if {$pin_y < $sram_middle_y} {
          set y [expr {$pin_y - [dbu $read_register_depth]}]
        } else {
          set y [expr {$pin_y + [dbu $read_register_depth]}]
        }
        set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
        $inst setLocation $x $y
        puts "read register [$inst getName] moved to its pin of [$sram getName]"
      }
    }
  }
}

# Port buffers and one tie cell to each load
buffer_ports -inputs -outputs
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $out_dir/place_repair_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out_dir/place_repair_electrical.rpt

set summary [open $out_dir/place_repair.rpt w]
puts $summary [format "setup wns %.3f ns" [sta::worst_slack -max]]
puts $summary [format "setup tns %.3f ns" [sta::total_negative_slack -max]]
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set cell_area [standard_cell_area]
puts $summary [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set path_ends [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack]
foreach path_end [lrange $path_ends 0 9] {
  puts $summary [format "path %.3f ns %s to %s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}

# Scan enable tree
set tree_cells 0
set widest 0
set pending [list [[[block] findBTerm scan_en] getNet]]
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      if {[string match "sg13g2_buf*" [[$inst getMaster] getName]] \
          || [string match "sg13g2_inv*" [[$inst getMaster] getName]]} {
        incr tree_cells
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts $summary "scan_en tree $tree_cells buffers, largest fanout $widest"

# Distance from each SRAM read-data pin to the register that captures it
foreach sram [insts_of_master $sram_master] {
  set farthest 0.0
  set unregistered 0
  foreach iterm [$sram getITerms] {
    if {![string match "B_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {![[[$load getInst] getMaster] isSequential]} {
        incr unregistered
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      set distance [microns [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts $summary [format "read data %s farthest register %.1f um, %d loads through logic" \
    [$sram getName] $farthest $unregistered]
}
close $summary

save_stage placed
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
