# A bad input for the held-port stage: test_mode's tree marked dont_touch,
# so that its repair can change nothing there

source $::env(FLOW_DIR)/common.tcl
read_db $::env(HELD_PORTS_DB)

set pending [list [[[block] findBTerm test_mode] getNet]]
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setDoNotTouch 1
  puts "bad input: [$net getName] is dont_touch"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}

write_db $::env(HELD_PORTS_BAD_DB)
