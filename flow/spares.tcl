# Spare cells on a legal placement, then legal placement again

source $::env(FLOW_DIR)/common.tcl
read_timing_views [list $timing_corner]
read_db $::env(FLOW_SPARE_START)
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no cell $name in the library"
  }
  return $found
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Keep-outs in front of the SRAMs' read-data pins
#
# The read-data registers sit in the channel in front of these pins and set
# the partition's margin, so no spare may add wire or load there.
set keepouts {}
foreach sram [insts_of_master $sram_master] {
  set x0 ""
  foreach iterm [$sram getITerms] {
    if {![string match "B_DOUT*" [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x0 eq ""} {
      lassign [list $x $x $y] x0 x1 pin_y
    }
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
  }
  if {$x0 eq ""} {
    error "spares: [$sram getName] has no read-data pins"
  }
  set box [$sram getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [dbu $spare_sram_keepout]
  if {$pin_y < $middle_y} {
    lappend keepouts [list [expr {$x0 - $reach}] [expr {$pin_y - $reach}] [expr {$x1 + $reach}] $pin_y below]
  } else {
    lappend keepouts [list [expr {$x0 - $reach}] $pin_y [expr {$x1 + $reach}] [expr {$pin_y + $reach}] above]
  }
}
if {[llength $keepouts] != $spare_keepouts} {
  error "spares: [llength $keepouts] read-data keep-outs, $spare_keepouts expected"
}
puts "spares: [llength $keepouts] read-data keep-outs"

proc in_keepout {x y} {
  return [overlaps_keepout $x $y $x $y]
}

proc overlaps_keepout {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box keep_x0 keep_y0 keep_x1 keep_y1
    if {$x1 >= $keep_x0 && $x0 <= $keep_x1 && $y1 >= $keep_y0 && $y0 <= $keep_y1} {
      return $box
    }
  }
  return ""
}

# Group places
#
# Each unit's registers are sorted along the longer side of their spread and
# cut into as many equal slices as the unit has groups. A group goes to the
# median of its slice, which lies among the unit's own logic. A place in a
# keep-out moves past the keep-out's edge away from the SRAM.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set row_height [[master sg13g2_inv_2] getHeight]
set places {}
foreach {unit pattern groups} $spare_units {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y]
    }
  }
  if {[llength $flops] < $groups} {
    error "spares: unit $unit ($pattern) has [llength $flops] registers for $groups groups"
  }
  set xs [lmap f $flops {lindex $f 0}]
  set ys [lmap f $flops {lindex $f 1}]
  set along [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set flops [lsort -integer -index $along $flops]
  set count [llength $flops]
  for {set group 0} {$group < $groups} {incr group} {
    set slice [lrange $flops [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set x [median [lmap f $slice {lindex $f 0}]]
    set y [median [lmap f $slice {lindex $f 1}]]
    set box [in_keepout $x $y]
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1 side
      set y [expr {$side eq "below" ? $y0 - [dbu 8] - 2 * $row_height : $y1 + [dbu 8]}]
      puts "spares: $unit group $group moved out of a read-data keep-out"
    }
    lappend places [list $unit $group $x $y]
  }
}

# Groups
#
# Every input is tied low, each tie cell to at most eight inputs, except the
# reset of the flop without reset, which is tied high. The flops take the
# clock from the clock port's net, so the tree builder balances them with
# the rest and a later change never touches the tree.
set clock_net [[[block] findBTerm clk] getNet]
set lo_master [master sg13g2_tielo]
set hi_master [master sg13g2_tiehi]
set spares {}

foreach place $places {
  lassign $place unit group x y
  set prefix "spare_${unit}_$group"

  set lo_pins {}
  set cells {}
  foreach {kind cell_master} $spare_group {
    set inst [odb::dbInst_create [block] [master $cell_master] "${prefix}_$kind"]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend lo_pins [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }

  set hi_inst [odb::dbInst_create [block] $hi_master "${prefix}_tie_hi"]
  set hi_net [odb::dbNet_create [block] "${prefix}_hi"]
  [$hi_inst findITerm L_HI] connect $hi_net
  set ties [list $hi_inst]
  set tie_nets [list $hi_net]

  set lo_inst ""
  set tied 0
  foreach pin $lo_pins {
    lassign $pin inst pin_name
    set iterm [$inst findITerm $pin_name]
    if {$pin_name eq "CLK"} {
      $iterm connect $clock_net
      continue
    }
    if {$pin_name eq "RESET_B" && [string match "*_flop_free" [$inst getName]]} {
      $iterm connect $hi_net
      continue
    }
    if {$lo_inst eq "" || $tied == $spare_tie_fanout} {
      set index [llength $ties]
      set lo_inst [odb::dbInst_create [block] $lo_master "${prefix}_tie_lo_$index"]
      set lo_net [odb::dbNet_create [block] "${prefix}_lo_$index"]
      [$lo_inst findITerm L_LO] connect $lo_net
      lappend ties $lo_inst
      lappend tie_nets $lo_net
      set tied 0
    }
    $iterm connect $lo_net
    incr tied
  }

  # Two rows at the place: the logic, then the flops and ties
  set row_x $x
  foreach inst [concat $cells $ties] {
    if {[[$inst getMaster] isSequential] && $row_x != -1} {
      set row_x -1
      set next_x $x
    }
    if {$row_x == -1} {
      $inst setLocation $next_x [expr {$y + $row_height}]
      set next_x [expr {$next_x + [[$inst getMaster] getWidth]}]
    } else {
      $inst setLocation $row_x $y
      set row_x [expr {$row_x + [[$inst getMaster] getWidth]}]
    }
    $inst setPlacementStatus PLACED
  }

  # Repair keeps its hands off the spares and their ties. The flops stay
  # free, because the tree builder stops at a flop that may not be touched.
  foreach inst [concat $cells $ties] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lappend spares {*}$cells {*}$ties
}
global_connect
puts "spares: [llength $places] groups, [llength $spares] cells"

# Legal placement
#
# Released cells may move aside by a bounded distance, and the SRAM
# read-data registers may not move at all.
set read_registers {}
foreach sram [insts_of_master $sram_master] {
  foreach iterm [$sram getITerms] {
    if {[string match "B_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          dict set read_registers [[$load getInst] getName] 1
        }
      }
    }
  }
}
set released_places [dict create]
foreach inst [[block] getInsts] {
  if {![string match "spare_*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    dict set released_places [$inst getName] [$inst getLocation]
  }
}

detailed_placement
check_placement -verbose

set farthest 0
set farthest_name ""
set moved_registers 0
dict for {name place} $released_places {
  lassign $place old_x old_y
  lassign [[[block] findInst $name] getLocation] x y
  set moved [expr {abs($x - $old_x) + abs($y - $old_y)}]
  if {$moved > $farthest} {
    set farthest $moved
    set farthest_name $name
  }
  if {$moved > 0 && [dict exists $read_registers $name]} {
    incr moved_registers
    puts "spares: read-data register $name moved"
  }
}
puts [format "spares: released cells moved %.2f um at most (%s), %d read-data registers moved" \
  [microns $farthest] $farthest_name $moved_registers]
if {[microns $farthest] > $spare_max_displacement || $moved_registers} {
  error "spares: legalization moved released cells too far"
}

# Spare cells by unit and kind, and none left in a keep-out
set report [open $out_dir/spares.rpt w]
set misplaced 0
foreach inst $spares {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  if {[overlaps_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne ""} {
    incr misplaced
    puts "spares: [$inst getName] lies in a read-data keep-out"
  }
  puts $report [format "%-32s %-16s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y]]
}
close $report
if {$misplaced} {
  error "spares: $misplaced spare cells in read-data keep-outs"
}

# Placement timing with the spares in place
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage placed
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
