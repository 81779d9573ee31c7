# Released placement repair, with the facing groups cut back to their
# registers before each legalization, and a stop on any cell that overlaps
# the partition stack after it, where the settings ask for them

source $::env(FLOW_DIR)/release_1_6/over_blocks.tcl

rename detailed_placement released_detailed_placement

proc detailed_placement {args} {
  if {[info exists ::groups_keep_registers_only] && $::groups_keep_registers_only} {
    set released 0
    foreach group [[block] getGroups] {
      # The synchronizer's region keeps its bypass mux
      if {![regexp {_(west|east)$} [$group getName]]} {
        continue
      }
      foreach inst [$group getInsts] {
        if {![[$inst getMaster] isSequential]} {
          $group removeInst $inst
          incr released
        }
      }
    }
    puts "place_repair: $released cells other than registers taken out of the facing groups"
  }

  released_detailed_placement {*}$args

  if {[info exists ::cells_over_blocks_max]} {
    set over [cells_over_blocks overlap]
    foreach inst [lrange $over 0 9] {
      puts "place_repair: [$inst getName] overlaps the partition stack after legalization"
    }
    puts "place_repair: [llength $over] cells over the partition stack after legalization"
    if {[llength $over] > $::cells_over_blocks_max} {
      error "place_repair: [llength $over] cells over the partition stack after legalization,\
        at most $::cells_over_blocks_max allowed"
    }
  }
}

source $::env(FLOW_DIR)/place_repair.tcl
