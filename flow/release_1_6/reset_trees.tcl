# Place of the top's core reset synchronizer, and the worst slew on the
# test_mode tree and on the synchronized reset's tree

source $::env(FLOW_DIR)/common.tcl
read_timing_views {slow}
read_db $::env(RESETS_DB)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(RESETS_SPEF)]} {
  read_spef $::env(RESETS_SPEF)
} else {
  estimate_parasitics -placement
}

# The constraints hold test_mode, which would leave its nets without slew
unset_case_analysis [get_ports test_mode]

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc middle {inst} {
  set box [$inst getBBox]
  return [format "(%.1f, %.1f)" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Worst slew at any pin of the nets from a net through its buffers
proc tree_slew {net} {
  set worst 0.0
  set worst_pin ""
  set buffers 0
  set loads 0
  set pending [list $net]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew eq ""} {
        error "resets: no slew at $name"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        incr buffers
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
  }
  return [list $worst $worst_pin $buffers $loads]
}

# Synchronizer, its bypass mux and their region
set stages {}
foreach inst [[block] getInsts] {
  if {[string match {u_reset_sync.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend stages $inst
  }
}
if {[llength $stages] != 2} {
  error "resets: [llength $stages] registers of u_reset_sync, not 2"
}
set test_mode_net [[[block] findBTerm test_mode] getNet]
set test_mode_nets [list $test_mode_net]
for {set index 0} {$index < [llength $test_mode_nets]} {incr index} {
  foreach iterm [[lindex $test_mode_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend test_mode_nets [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
}
set bypass ""
foreach stage $stages {
  foreach load [[[$stage getFirstOutput] getNet] getITerms] {
    set inst [$load getInst]
    foreach input [$inst getITerms] {
      if {[lsearch -exact $test_mode_nets [$input getNet]] >= 0} {
        set bypass $inst
      }
    }
  }
}
if {$bypass eq ""} {
  error "resets: no bypass mux of u_reset_sync found on test_mode"
}
foreach inst [concat $stages [list $bypass]] {
  puts "resets: [$inst getName] ([[$inst getMaster] getName]) at [middle $inst] um"
}
set region [[block] findRegion reset_sync]
if {$region eq "NULL"} {
  puts "resets: no reset_sync region"
} else {
  foreach box [$region getBoundaries] {
    puts [format "resets: region reset_sync %.2f %.2f to %.2f %.2f" [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# The two trees
lassign [tree_slew $test_mode_net] slew pin buffers loads
puts [format "resets: test_mode tree %d buffers, %d loads, worst slew %.3f ns at %s" $buffers $loads $slew $pin]
lassign [tree_slew [[$bypass getFirstOutput] getNet]] slew pin buffers loads
puts [format "resets: core reset tree %d buffers, %d loads, worst slew %.3f ns at %s" $buffers $loads $slew $pin]
