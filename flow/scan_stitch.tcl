# Scan chains stitched by location, one clock domain to a chain

# The RTL ties each scan output low, through a buffer or an inverter after
# synthesis. Once the port is taken over by its chain, those cells drive
# nothing and are removed, back to the first cell with a load.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {![regexp {tie|buf|inv} $master]} {
      error "scan output driven by $master ([$driver getName]), not a tie, buffer or inverter"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Clock port that reaches a clock pin, back through buffers, inverters and
# clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [[block] makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

proc pin_location {name} {
  set bterm [[block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flops by clock domain, with their centres
set flops_of [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  set box [$inst getBBox]
  dict lappend flops_of $root [list $inst \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set chains_of [dict create]
foreach chain $scan_chains {
  dict lappend chains_of [lindex $chain 0] [lrange $chain 1 2]
}
foreach root [dict keys $flops_of] {
  if {![dict exists $chains_of $root]} {
    error "[llength [dict get $flops_of $root]] scan flops on $root, which has no chain"
  }
}

set synchronizer_count 0
set report [open $out_dir/scan_chains.rpt w]
puts $report [format "%-14s %-14s %-6s %8s %12s  %s" scan_in scan_out clock flops wire_um last]

dict for {root chains} $chains_of {
  if {![dict exists $flops_of $root]} {
    error "chains on $root, which clocks no scan flop"
  }
  set flops [dict get $flops_of $root]
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count > $chain_count * $scan_max_length} {
    error "$count scan flops on $root do not fit $chain_count chains of $scan_max_length"
  }

  # Stripes of equal count from south to north, one to a chain, taken by
  # the chains in the order of their scan-in pins from south to north.
  set flops [lsort -real -index 2 $flops]
  set chains [lsort -command {apply {{a b} {
    set ya [lindex [pin_location [lindex $a 0]] 1]
    set yb [lindex [pin_location [lindex $b 0]] 1]
    expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
  }}} $chains]

  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $chains $index] scan_in scan_out
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set stripe [lrange $flops $first $last]

    # Serpentine over columns, from the scan-in side to the scan-out side
    set west_to_east [expr {[lindex [pin_location $scan_in] 0] <= [lindex [pin_location $scan_out] 0]}]
    set keyed {}
    foreach flop $stripe {
      lassign $flop inst x y
      set column [expr {int(floor($x / $scan_column_width))}]
      if {!$west_to_east} {
        set column [expr {-$column}]
      }
      set along [expr {$column % 2 == 0 ? $y : -$y}]
      lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach entry [lsort -command {apply {{a b} {
      if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
      expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}
    }}} $keyed] {
      lappend ordered [lindex $entry 2]
    }

    # A chain never ends on a synchronizer flop, so that the scan output
    # is not driven by the first stage of a synchronizer.
    foreach inst $ordered {
      if {[string match $synchronizer_pattern [$inst getName]]} {
        incr synchronizer_count
      }
    }
    set tail [expr {[llength $ordered] - 1}]
    while {$tail >= 0 && [string match $synchronizer_pattern [[lindex $ordered $tail] getName]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "chain $scan_in holds synchronizer flops only"
    }
    set ordered [concat [lreplace $ordered $tail $tail] [list [lindex $ordered $tail]]]

    # Stitch
    set previous [port_net $scan_in]
    set wire 0.0
    set previous_xy [pin_location $scan_in]
    foreach inst $ordered {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [output_net $inst Q]
      set box [$inst getBBox]
      set xy [list [microns [$box xMin]] [microns [$box yMin]]]
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
      set previous_xy $xy
    }
    set out_bterm [[block] findBTerm $scan_out]
    set tied [$out_bterm getNet]
    if {$tied ne "NULL"} {
      $out_bterm disconnect
      remove_unloaded $tied
    }
    $out_bterm connect $previous
    set last_flop [lindex $ordered end]
    puts $report [format "%-14s %-14s %-6s %8d %12.0f  %s" $scan_in $scan_out $root \
      [llength $ordered] $wire [$last_flop getName]]
  }
}
close $report
puts "scan: [dict size $flops_of] clock domains, [llength $scan_chains] chains, $synchronizer_count synchronizer flops and none at a chain end"
if {$synchronizer_required && $synchronizer_count == 0} {
  error "no scan flop matches $synchronizer_pattern"
}
