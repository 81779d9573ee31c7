# Released global placement, with the buffers that its own repair left
# over the partitions taken out again where the settings ask for it, and a
# stop on any cell still left over them

rename global_placement released_global_placement

# Movable cells whose middle lies over a block: the buffers' names, then
# the count of the others
proc cells_over_blocks {} {
  set blocks {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set buffers {}
  set others 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach block_box $blocks {
      if {$x > [$block_box xMin] && $x < [$block_box xMax] && $y > [$block_box yMin] && $y < [$block_box yMax]} {
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
        } else {
          incr others
        }
        break
      }
    }
  }
  return [list $buffers $others]
}

proc global_placement {args} {
  released_global_placement {*}$args

  lassign [cells_over_blocks] buffers others
  puts "global_place: [llength $buffers] buffers and $others other cells over the partitions"

  # An empty list would make remove_buffers strip every buffer
  if {[info exists ::unbuffer_over_blocks] && $::unbuffer_over_blocks && [llength $buffers]} {
    remove_buffers {*}[lmap name $buffers {get_cells $name}]
    puts "global_place: [llength $buffers] buffers over the partitions removed"
    lassign [cells_over_blocks] buffers others
  }

  set left [expr {[llength $buffers] + $others}]
  if {[info exists ::cells_over_blocks_max] && $left > $::cells_over_blocks_max} {
    error "global_place: $left cells left over the partitions, at most $::cells_over_blocks_max allowed"
  }
}

source $::env(FLOW_DIR)/global_place.tcl
