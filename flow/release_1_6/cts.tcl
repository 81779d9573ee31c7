# Released clock tree stage, with each SRAM port's BIST clock pin moved
# onto the leaf net of its functional clock pin
#
# The tree builder clusters sinks by place and can put two clock pins of
# one port, 1.5 um apart, on different leaves (24.6 ps apart in R44). On
# one net the port's clock multiplexer sees one level on both inputs, as
# the SRAM check's bound between the two arrivals takes it to.

rename clock_tree_synthesis released_clock_tree_synthesis

proc clock_tree_synthesis {args} {
  released_clock_tree_synthesis {*}$args

  set moved 0
  foreach sram [insts_of_master $::sram_master] {
    foreach pair $::sram_clock_pairs {
      lassign $pair functional bist
      set net [[$sram findITerm $functional] getNet]
      set iterm [$sram findITerm $bist]
      set old_net [$iterm getNet]
      if {$old_net eq $net} {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      incr moved

      # A leaf left without sinks loses its buffer
      set sinks 0
      foreach other [$old_net getITerms] {
        if {[$other isInputSignal] || [[$other getMTerm] getSigType] eq "CLOCK"} {
          incr sinks
        }
      }
      if {$sinks == 0} {
        set driver [$old_net getFirstOutput]
        puts "cts: [[$driver getInst] getName] left without sinks, removed"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old_net
      }
    }
  }
  puts "cts: $moved BIST clock pins moved onto their port's functional clock net"
}

source $::env(FLOW_DIR)/cts.tcl
