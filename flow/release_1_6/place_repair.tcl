# Released placement repair, with the register groups cut back to their
# registers before each legalization where the settings ask for it

rename detailed_placement released_detailed_placement

proc detailed_placement {args} {
  if {[info exists ::groups_keep_registers_only] && $::groups_keep_registers_only} {
    set released 0
    foreach group [[block] getGroups] {
      foreach inst [$group getInsts] {
        if {![[$inst getMaster] isSequential]} {
          $group removeInst $inst
          incr released
        }
      }
    }
    puts "place_repair: $released cells other than registers taken out of the register groups"
  }
  released_detailed_placement {*}$args
}

source $::env(FLOW_DIR)/place_repair.tcl
