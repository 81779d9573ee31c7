# Buffer trees on the input ports that the constraints hold by case analysis

source $::env(FLOW_DIR)/common.tcl
load_stage repaired [list $timing_corner]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# Nets and buffers from a port to its last logic loads
proc port_tree {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "held_ports: no net on port $port"
  }
  set nets {}
  set cells {}
  set pending [list [$bterm getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend cells $inst
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return [list $nets $cells]
}

set tree_nets {}
set tree_cells {}
foreach port $held_port_trees {
  lassign [port_tree $port] nets cells
  lappend tree_nets {*}$nets
  lappend tree_cells {*}$cells
}
set masters_before [dict create]
foreach inst [[block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair of the held nets alone
#
# Repair leaves a port net under case analysis as it is, so these nets run
# unbuffered past all four partitions. Their case analysis is lifted for one
# repair_design call, and every other cell and net is marked dont_touch for
# it, so that the timing repair of the stage before stays exactly as it is.
set fenced_cells {}
foreach inst [[block] getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $tree_cells $inst] < 0} {
    $inst setDoNotTouch 1
    lappend fenced_cells $inst
  }
}
set fenced_nets {}
foreach net [[block] getNets] {
  if {![$net isDoNotTouch] && ![$net isSpecial] && [lsearch -exact $tree_nets $net] < 0} {
    $net setDoNotTouch 1
    lappend fenced_nets $net
  }
}
foreach port $held_port_trees {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design
foreach inst $fenced_cells {
  $inst setDoNotTouch 0
}
foreach net $fenced_nets {
  $net setDoNotTouch 0
}

# Cells that the repair added or resized, on the trees and off them
set tree_cells {}
set tree_nets {}
foreach port $held_port_trees {
  lassign [port_tree $port] nets cells
  lappend tree_nets {*}$nets
  lappend tree_cells {*}$cells
}
set changed_on 0
set changed_off 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[lsearch -exact $tree_cells $inst] >= 0} {
    incr changed_on
  } else {
    incr changed_off
  }
}
set removed 0
dict for {name master} $masters_before {
  if {[[block] findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "held_ports: repair added or resized $changed_on cells on the trees and $changed_off off them, and removed $removed"

# Slew and load on the trees, with their case analysis still lifted
estimate_parasitics -placement
with_output_to_variable violators {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
set tree_pins $held_port_trees
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    lappend tree_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set misses {}
foreach line [split $violators "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s} $line -> pin_name]} {
    error "held_ports: unread line in the limit report: $line"
  }
  if {$pin_name in $tree_pins} {
    lappend misses $line
  }
}
set worst_slew 0.0
foreach pin_name $tree_pins {
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
    }
  }
}
foreach port $held_port_trees {
  lassign [port_tree $port] nets cells
  set widest 0
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts [format "held_ports: %s tree of %d buffers on %d nets, largest fanout %d" \
    $port [llength $cells] [llength $nets] $widest]
}
puts [format "held_ports: worst slew on the trees %.3f ns, %d limits missed" $worst_slew [llength $misses]]
if {$misses ne {}} {
  puts [join $misses "\n"]
  error "held_ports: [llength $misses] slew, load or fanout limits missed on the held ports' trees"
}

read_constraints
detailed_placement
check_placement -verbose
save_stage held_ports
