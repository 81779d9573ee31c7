# Standard cells over the partition stack at the top
#
# The stack is the partitions and the 30 um channels between them, which
# have no rows, so a cell there is as far from a site as one over a
# partition. Before legalization a cell counts when its middle lies over
# the stack, because the legalizer then moves it to the nearest column.
# After legalization any overlap counts. Returns the cells found.
proc cells_over_blocks {mode} {
  set stack ""
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$stack eq ""} {
      set stack [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $stack x0 y0 x1 y1
      set stack [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {$stack eq ""} {
    error "no partition in the design"
  }
  lassign $stack stack_x0 stack_y0 stack_x1 stack_y1

  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {$mode eq "middle"} {
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
      set x1 $x0
      set y1 $y0
    } else {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
    }
    if {$x1 > $stack_x0 && $x0 < $stack_x1 && $y1 > $stack_y0 && $y0 < $stack_y1} {
      lappend found $inst
    }
  }
  return $found
}
