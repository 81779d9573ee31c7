# Netlist edits, placement, scan and fill on a routed database

set eco_prefix eco_
set eco_cells {}
set eco_touched_nets {}
set eco_max_fanout 8

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name in the libraries"
  }
  return $master
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create [block] [eco_master $master] $::eco_prefix$name]
  if {$inst eq "NULL"} {
    error "eco: could not create $::eco_prefix$name"
  }
  lappend ::eco_cells $inst
  return $inst
}

# Nets get a suffix, because a Verilog module may not give a net and a cell
# the same name.
proc eco_net {name} {
  set net [odb::dbNet_create [block] $::eco_prefix${name}_net]
  if {$net eq "NULL"} {
    error "eco: could not create net $::eco_prefix${name}_net"
  }
  return $net
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc touch {net} {
  if {[lsearch -exact $::eco_touched_nets $net] < 0} {
    lappend ::eco_touched_nets $net
  }
}

# Connects a pin; a net that already has wires is marked for rerouting.
# A load beyond the kit's fanout limit stops the edit.
proc attach {inst pin net} {
  set iterm [pin_of $inst $pin]
  if {[$iterm isInputSignal] && [load_count $net] >= $::eco_max_fanout} {
    error "eco: [$net getName] already has $::eco_max_fanout loads, no room for [$inst getName]/$pin"
  }
  $iterm connect $net
  if {[$net getWire] ne "NULL"} {
    touch $net
  }
}

proc detach {inst pin} {
  set iterm [pin_of $inst $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    if {[$net getWire] ne "NULL"} {
      touch $net
    }
  }
  return $net
}

# A net that can take more loads
#
# Where a released net has too few loads to spare, a new buffer takes over
# scan inputs that it drives, which are the least timed of its loads, and
# the new loads go on the buffer.
proc with_room {net needed name} {
  set loads [load_count $net]
  if {$loads + $needed <= $::eco_max_fanout} {
    return $net
  }
  set moved [expr {$loads + 1 - $::eco_max_fanout}]
  set scan_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_loads $iterm
    }
  }
  if {[llength $scan_loads] < $moved} {
    error "eco: [$net getName] has $loads loads and too few scan inputs to move"
  }
  set copy [eco_net ${name}_copy]
  set buffer [eco_cell ${name}_copy sg13g2_buf_1]
  foreach iterm [lrange $scan_loads 0 [expr {$moved - 1}]] {
    set load [$iterm getInst]
    detach $load SCD
    attach $load SCD $copy
    puts "eco: [$load getName]/SCD moved from [$net getName] to [$copy getName]"
  }
  attach $buffer A $net
  attach $buffer X $copy
  return $copy
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  error "eco: net [$net getName] has no placed driver"
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# First places
#
# Each new cell goes to the mean of the pins that it connects to, released
# pins at their places and new cells at their last estimate, in a few
# rounds. Legal sites come later.
proc estimate_places {rounds} {
  set places [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $::eco_cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $places [$other_inst getName]]} {
            lassign [dict get $places [$other_inst getName]] x y
          } elseif {[lsearch -exact $::eco_cells $other_inst] < 0} {
            lassign [$other getAvgXY] found x y
            if {!$found} {
              continue
            }
          } else {
            continue
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  foreach inst $::eco_cells {
    if {![dict exists $places [$inst getName]]} {
      error "eco: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $places [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Hangs a pin on the nearest of the given nets that has a load to spare
proc hang_on_nearest {inst pin nets} {
  set best ""
  set best_distance ""
  set here [center_of $inst]
  foreach net $nets {
    if {[load_count $net] >= $::eco_max_fanout} {
      continue
    }
    set d [distance $here [driver_xy $net]]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no net with a spare load for [$inst getName]/$pin"
  }
  attach $inst $pin $best
  return $best
}

# Nets that drive a given pin of released instances matching a pattern
proc nets_on_pins {inst_pattern pin} {
  set nets {}
  foreach inst [[block] getInsts] {
    if {![string match $inst_pattern [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  if {$nets eq {}} {
    error "eco: no net on $pin of $inst_pattern"
  }
  return $nets
}

# Legal sites for the new cells alone
#
# Every released cell is locked while the placer runs, so that only new
# cells move, and gets its own status back afterwards.
proc legalize_new_cells {} {
  set statuses [dict create]
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $::eco_cells $inst] < 0} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [[block] findInst $name] setPlacementStatus $status
  }
}

# Fill
#
# Fill is taken out before the new cells are placed and put back where no
# new cell landed, under its own name. Gaps that are left get new fill.
proc remove_fill {masters} {
  set removed {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lassign [$inst getLocation] x y
      lappend removed [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $removed
}

proc overlaps_new_cell {x0 y0 x1 y1} {
  foreach inst $::eco_cells {
    set box [$inst getBBox]
    if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

proc restore_fill {removed fill_masters} {
  set kept 0
  set dropped {}
  foreach fill $removed {
    lassign $fill name master_name x y orient
    set master [eco_master $master_name]
    if {[overlaps_new_cell $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]} {
      lappend dropped $name
      continue
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
  }
  filler_placement -prefix ${::eco_prefix}FILLER_ $fill_masters
  puts "eco: fill kept $kept, given way [llength $dropped]"
  return $dropped
}

# Scan
#
# New flops are spliced into one chain between a released flop and the
# link that fed its scan input, in order of location from that link's
# driver, so the chain keeps its ends and its clock.
proc splice_scan {flops before} {
  set link [detach $before SCD]
  if {$link eq "NULL"} {
    error "eco: [$before getName]/SCD had no scan link"
  }
  set here [driver_xy $link]
  set left $flops
  set net $link
  set order {}
  while {$left ne {}} {
    set best ""
    foreach flop $left {
      set d [distance $here [center_of $flop]]
      if {$best eq "" || $d < $best_distance} {
        set best $flop
        set best_distance $d
      }
    }
    attach $best SCD $net
    set net [net_of $best Q]
    set here [center_of $best]
    lappend order [$best getName]
    set left [lsearch -all -inline -not -exact $left $best]
  }
  attach $before SCD $net
  return $order
}

# Wires of every touched net are removed, so that the router draws them
# again to their new pins.
proc unroute_touched {} {
  foreach net $::eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [llength $::eco_touched_nets]
}

# Timing of what changed
#
# The worst slack of the paths through a new cell's pins, over both
# repair corners, and a repair that may touch only new cells and nets.
proc new_cell_pins {} {
  set pins {}
  foreach inst $::eco_cells {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
    }
  }
  return $pins
}

proc worst_changed_slack {side} {
  set worst ""
  foreach corner $::repair_corners {
    foreach path_end [find_timing_paths -through [new_cell_pins] -path_delay $side -scenes $corner \
                        -group_path_count 1 -sort_by_slack] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "eco: no [expr {$side eq "max" ? "setup" : "hold"}] path through the new cells"
  }
  return $worst
}

proc repair_changed {setup_margin hold_margin} {
  set released {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $::eco_cells $inst] < 0} {
      lappend released [$inst getName]
    }
  }
  set_dont_touch [get_cells $released]
  set before [llength [[block] getInsts]]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  unset_dont_touch [get_cells $released]
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $released [$inst getName]] < 0 && [lsearch -exact $::eco_cells $inst] < 0} {
      lappend ::eco_cells $inst
    }
  }
  return [expr {[llength [[block] getInsts]] - $before}]
}
