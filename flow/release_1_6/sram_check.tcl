# SRAM clock pins, read-data load and BIST enables after the clock tree
#
# Release 1.6 clocks both BIST ports of every 1024 x 32 macro from the core
# clock. The Liberty times B_DOUT from B_CLK alone and the BIST pins from
# their own clock pins, so a BIST access is timed right only while each
# BIST clock pin sees the same edge as its port's functional one. The flow
# stops here when the two differ by more than the settings' bound at any
# corner, when any of the four clock pins is over the released slew
# figure, when a read-data net is over its load, or when a BIST enable
# arrives after the next edge at its port's BIST clock pin or before the
# launching edge itself reaches that pin.

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_timing_views {slow typ fast}
read_db $::env(SRAM_CHECK_DB)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The routed level is read with its own parasitics at each corner
if {[info exists ::env(SRAM_CHECK_SPEF)]} {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(SRAM_CHECK_SPEF)_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

set corners {slow typ fast}
set period [get_property [get_clocks clk] period]
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
  error "sram check: no $sram_master in the design"
}

# Arrivals of the core clock's rising edge at a pin, one corner
#
# Returns the earliest and the latest arrival of any signal launched or
# carried by that edge, from the timer's report of the pin.
proc rising_arrivals {pin corner} {
  set name [get_full_name $pin]
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set early ""
  set late ""
  foreach line [split $text \n] {
    if {![string match "(clk ^)*" $line]} {
      continue
    }
    foreach {range low high} [regexp -all -inline -- {(-?[0-9.]+):(-?[0-9.]+)} $line] {
      if {$early eq "" || $low < $early} {
        set early $low
      }
      if {$late eq "" || $high > $late} {
        set late $high
      }
    }
  }
  if {$early eq ""} {
    error "sram check: no rising arrival of clk at $name at $corner"
  }
  return [list $early $late]
}

proc sram_pin {sram name} {
  set pin [get_pins -of_objects $sram -filter "name == $name"]
  if {[llength $pin] != 1} {
    error "sram check: no pin $name on [get_full_name $sram]"
  }
  return $pin
}

set report [open $::env(SRAM_CHECK_REPORT) w]
set faults 0
set worst_slew 0.0
set worst_load 0.0
set worst_difference 0.0
set worst_margin ""
set worst_early_margin ""
foreach sram $srams {
  set name [get_full_name $sram]

  # Clock slew at all four clock pins
  foreach pair $sram_clock_pairs {
    foreach clock_name $pair {
      set slew [get_property [sram_pin $sram $clock_name] slew_max]
      if {$slew eq ""} {
        error "sram check: no slew at $name/$clock_name"
      }
      set worst_slew [expr {max($worst_slew, $slew)}]
      set verdict ok
      if {$slew > $sram_clock_slew_limit} {
        set verdict FAIL
        incr faults
      }
      puts $report [format "%-4s %s/%s clock slew %.3f ns, limit %.3f" \
        $verdict $name $clock_name $slew $sram_clock_slew_limit]
    }
  }

  # Functional against BIST clock arrival, each port at each corner
  set bist_clock_early [dict create]
  set bist_clock_late [dict create]
  foreach pair $sram_clock_pairs {
    lassign $pair functional bist
    foreach corner $corners {
      lassign [rising_arrivals [sram_pin $sram $functional] $corner] functional_early functional_late
      lassign [rising_arrivals [sram_pin $sram $bist] $corner] bist_early bist_late
      dict set bist_clock_early $bist $corner $bist_early
      dict set bist_clock_late $bist $corner $bist_late
      set difference [expr {max(abs($bist_early - $functional_early), abs($bist_late - $functional_late))}]
      set worst_difference [expr {max($worst_difference, $difference)}]
      set verdict ok
      if {$difference > $sram_clock_difference_limit} {
        set verdict FAIL
        incr faults
      }
      puts $report [format "%-4s %s %s against %s at %s: %.4f:%.4f against %.4f:%.4f ns, differ by %.4f, limit %.3f" \
        $verdict $name $bist $functional $corner $bist_early $bist_late $functional_early $functional_late \
        $difference $sram_clock_difference_limit]
    }
  }

  # BIST enables within one period
  #
  # An enable has no timing arc, so the timer checks nothing at its pin.
  # The controller changes it on an edge with both memory enables low on
  # that edge and the next, and when it falls the edge before carries the
  # last test read. The change must therefore reach the macro after the
  # launching edge reaches the port's BIST clock pin, and before the next
  # edge does, one period later.
  foreach enable $sram_bist_enables bist [lmap pair $sram_clock_pairs {lindex $pair 1}] {
    foreach corner $corners {
      lassign [rising_arrivals [sram_pin $sram $enable] $corner] early late
      set bound [expr {$period + [dict get $bist_clock_early $bist $corner]}]
      set margin [expr {$bound - $late}]
      if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
      }
      set verdict ok
      if {$margin < 0} {
        set verdict FAIL
        incr faults
      }
      puts $report [format "%-4s %s/%s latest arrival %.3f ns at %s, next %s edge %.3f ns, margin %.3f" \
        $verdict $name $enable $late $corner $bist $bound $margin]

      set launch [dict get $bist_clock_late $bist $corner]
      set margin [expr {$early - $launch}]
      if {$worst_early_margin eq "" || $margin < $worst_early_margin} {
        set worst_early_margin $margin
      }
      set verdict ok
      if {$margin < 0} {
        set verdict FAIL
        incr faults
      }
      puts $report [format "%-4s %s/%s earliest arrival %.3f ns at %s, launching %s edge %.3f ns, margin %.3f" \
        $verdict $name $enable $early $corner $bist $launch $margin]
    }
  }

  # Read-data load
  set data_pins [get_pins -of_objects $sram -filter "name =~ B_DOUT*"]
  if {[llength $data_pins] != 32} {
    error "sram check: $name has [llength $data_pins] read-data pins, not 32"
  }
  foreach pin $data_pins {
    set net [get_nets -of_objects $pin]
    set load [expr {1000.0 * [get_property $net capacitance]}]
    set worst_load [expr {max($worst_load, $load)}]
    if {$load > $sram_read_load_limit} {
      puts $report [format "FAIL %s read-data load %.1f fF, limit %.1f" [get_full_name $pin] $load $sram_read_load_limit]
      incr faults
    }
  }
}

set summary [format "worst clock slew %.3f ns (limit %.3f), worst clock difference %.4f ns (limit %.3f),\
  worst enable margin %.3f ns, worst early enable margin %.3f ns, worst read-data load %.1f fF (limit %.1f)" \
  $worst_slew $sram_clock_slew_limit $worst_difference $sram_clock_difference_limit \
  $worst_margin $worst_early_margin $worst_load $sram_read_load_limit]
puts $report "$summary, [llength $srams] SRAMs, $faults faults"
close $report
puts "sram check: $summary"
if {$faults} {
  error "sram check: $faults SRAM pins over their limits, see $::env(SRAM_CHECK_REPORT)"
}
puts "sram check: pass"
