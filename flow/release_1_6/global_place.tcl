# Released global placement, with the buffers that its own repair left
# over the partition stack taken out again where the settings ask for it,
# and a stop on any cell still left over it

source $::env(FLOW_DIR)/release_1_6/over_blocks.tcl

rename global_placement released_global_placement

proc global_placement {args} {
  released_global_placement {*}$args

  set buffers {}
  set others 0
  foreach inst [cells_over_blocks middle] {
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } else {
      incr others
    }
  }
  puts "global_place: [llength $buffers] buffers and $others other cells over the partition stack"

  # An empty list would make remove_buffers strip every buffer
  if {[info exists ::unbuffer_over_blocks] && $::unbuffer_over_blocks && [llength $buffers]} {
    remove_buffers {*}[lmap inst $buffers {get_cells [$inst getName]}]
    puts "global_place: [llength $buffers] buffers over the partition stack removed"
  }

  set left [llength [cells_over_blocks middle]]
  if {[info exists ::cells_over_blocks_max] && $left > $::cells_over_blocks_max} {
    error "global_place: $left cells left over the partition stack, at most $::cells_over_blocks_max allowed"
  }
}

source $::env(FLOW_DIR)/global_place.tcl
