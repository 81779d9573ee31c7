# Released spare stage, with each group held out of the read-data
# keep-outs by its whole extent
#
# The released stage moves a group only when the median point of its slice
# lies in a keep-out, and then lays the group out in two rows east of that
# point, up to about 45 um long. A group that starts just west of a
# keep-out can therefore reach into it, and the stage stops. Before the
# legalization, such a group is moved past the keep-out's edge away from
# the SRAM, as the released stage moves one whose median lies inside.

rename detailed_placement released_detailed_placement

proc detailed_placement {args} {
  set extents [dict create]
  foreach inst [[block] getInsts] {
    if {![regexp {^(spare_.*_[0-9]+)_} [$inst getName] -> prefix]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $extents $prefix]} {
      lassign [dict get $extents $prefix] x0 y0 x1 y1
      dict set extents $prefix [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set extents $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  dict for {prefix extent} $extents {
    set keepout [overlaps_keepout {*}$extent]
    if {$keepout eq ""} {
      continue
    }
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1 side
    lassign $extent x0 y0 x1 y1
    if {$side eq "below"} {
      set shift [expr {$keep_y0 - [dbu 8] - $y1}]
    } else {
      set shift [expr {$keep_y1 + [dbu 8] - $y0}]
    }
    foreach inst [[block] getInsts] {
      if {[string match ${prefix}_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + $shift}]
      }
    }
    puts [format "spares: group %s reached into a read-data keep-out and moved %.2f um" $prefix [microns $shift]]
  }

  released_detailed_placement {*}$args
}

source $::env(FLOW_DIR)/spares.tcl
