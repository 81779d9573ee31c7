# Netlist of a level and its scan chains, traced from the database

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# Sinks of a net that continue a chain, each with its inversion
#
# Buffers, delay cells and inverters pass the chain on, so their output
# nets are followed too. Timing repair puts inverter pairs on scan paths.
# Anything that reaches no scan pin is functional load.
proc chain_sinks {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port $inverted [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match {scan_in*} $pin]} {
        lappend found [list block $inverted [$inst getName] $pin]
      }
      continue
    }
    if {$pin eq "SCD"} {
      lappend found [list flop $inverted $inst]
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]]} {
      set next $inverted
    } elseif {[regexp {^sg13g2_inv} [$master getName]]} {
      set next [expr {!$inverted}]
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[chain_sinks [$output getNet] $next]
      }
    }
  }
  return $found
}

# Follow each chain from its scan_in port to a scan_out port
#
# A flop continues at its Q net, a partition at the scan_out pin that
# matches the scan_in pin it was entered by.
set chain_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in*} $name]} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set segments {}
  set end ""
  set inverted 0
  while {$end eq ""} {
    if {$net eq "NULL"} {
      error "chain from $name ends on an open net after $flops flops"
    }
    set sinks [chain_sinks $net $inverted]
    if {[llength $sinks] != 1} {
      error "chain from $name has [llength $sinks] successors on net [$net getName] after $flops flops"
    }
    set sink [lindex $sinks 0]
    set inverted [lindex $sink 1]
    switch [lindex $sink 0] {
      port {
        set end [lindex $sink 2]
      }
      flop {
        incr flops
        if {$flops > 100000} {
          error "chain from $name does not end"
        }
        set net [[[lindex $sink 2] findITerm Q] getNet]
      }
      block {
        lassign $sink kind inverted inst_name pin
        set inst [$block findInst $inst_name]
        set out_pin [string map {scan_in scan_out} $pin]
        lappend segments "$inst_name $pin $out_pin"
        set net [[$inst findITerm $out_pin] getNet]
      }
    }
  }
  puts "CHAIN $name $end flops $flops inverted $inverted segments [llength $segments] [join $segments { }]"
  incr chain_count
}
puts "CHAINS $chain_count"
