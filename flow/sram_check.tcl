# SRAM clock slew and read-data load after the clock tree
#
# The partition's margin at 130 MHz is the SRAM read, whose clock-to-output
# grows with the slew at the SRAM's clock pins and the load on its read
# data. The plan's budget holds up to 0.10 ns of slew and 10 fF of load
# (section Speed grades), so the flow stops here when either is passed.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_timing_views [list $timing_corner]
read_db $::env(SRAM_CHECK_DB)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set slew_limit 0.10
set load_limit 10.0

set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
  error "sram check: no $sram_master in the design"
}

set report [open $::env(SRAM_CHECK_REPORT) w]
set faults 0
set worst_slew 0.0
set worst_load 0.0
foreach sram $srams {
  set name [get_full_name $sram]
  foreach clock_name {A_CLK B_CLK} {
    set pin [get_pins -of_objects $sram -filter "name == $clock_name"]
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "sram check: no slew at $name/$clock_name"
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    set verdict ok
    if {$slew > $slew_limit} {
      set verdict FAIL
      incr faults
    }
    puts $report [format "%-4s %s/%s clock slew %.3f ns, limit %.3f" $verdict $name $clock_name $slew $slew_limit]
  }
  set data_pins [get_pins -of_objects $sram -filter "name =~ B_DOUT*"]
  if {[llength $data_pins] != 32} {
    error "sram check: $name has [llength $data_pins] read-data pins, not 32"
  }
  foreach pin $data_pins {
    set net [get_nets -of_objects $pin]
    set load [expr {1000.0 * [get_property $net capacitance]}]
    set worst_load [expr {max($worst_load, $load)}]
    if {$load > $load_limit} {
      puts $report [format "FAIL %s read-data load %.1f fF, limit %.1f" [get_full_name $pin] $load $load_limit]
      incr faults
    }
  }
}
puts $report [format "worst clock slew %.3f ns, worst read-data load %.1f fF, %d SRAMs, %d faults" \
  $worst_slew $worst_load [llength $srams] $faults]
close $report
puts [format "sram check: worst clock slew %.3f ns (limit %.3f), worst read-data load %.1f fF (limit %.1f)" \
  $worst_slew $slew_limit $worst_load $load_limit]
if {$faults} {
  error "sram check: $faults SRAM pins over the plan's figures, see $::env(SRAM_CHECK_REPORT)"
}
puts "sram check: pass"
