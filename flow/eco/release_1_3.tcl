# Release 1.3 on the base's routed top, in metal alone
#
# ABORT_COUNT stops at 0xFFFF: the abort event reaches the counter through
# a multiplexer that gives the tie-low instead while every count bit is 1.
# ID bit 0 goes high at address 0, so ID reads 0x445A0003. Both are built
# from the base's spare cells nearest to the logic that they join, and only
# the nets whose pins change are routed again. No cell is added, removed,
# moved or resized.

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/report.tcl
source $flow_dir/eco/procs.tcl
set_thread_count $layout_thread_count

set ::clock_tree_built 1
read_timing_views $repair_corners
read_db $::env(FLOW_ECO_START)
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spares
#
# A spare is free while its output drives nothing. take_spare gives the
# free spare of a kind nearest to a point, and hooks its output to a new
# net.
set used_spares {}

proc take_spare {kind place name} {
  set best ""
  foreach inst [[block] getInsts] {
    if {![string match "spare_*_$kind" [$inst getName]]} {
      continue
    }
    if {[[$inst getFirstOutput] getNet] ne "NULL"} {
      continue
    }
    set d [distance $place [center_of $inst]]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind"
  }
  $best setDoNotTouch 0
  set output [eco_net $name]
  [$best getFirstOutput] connect $output
  touch $output
  lappend ::used_spares $best
  puts [format "eco: %s is %s, %.1f um from its logic" $name [$best getName] [microns $best_distance]]
  return [list $best $output]
}

# Moves a spare's input from its tie to a net of the design. The tie's net
# stays held against repair like the unused spares.
proc join_pin {inst pin net} {
  set tie [[pin_of $inst $pin] getNet]
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 0
  }
  detach $inst $pin
  if {$tie ne "NULL"} {
    $tie setDoNotTouch 1
  }
  attach $inst $pin $net
}

proc middle_of {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
               [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# The register of an RTL name, such as u_regs.abort_count[0]
proc flop_named {rtl_name} {
  set prefix "[string map {[ \\[ ] \\]} $rtl_name]\$"
  set found {}
  foreach inst [[block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]] \
        && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $rtl_name"
  }
  return [lindex $found 0]
}

global_route -start_incremental

# Released signals
set count_width 16
set count_flops {}
for {set bit 0} {$bit < $count_width} {incr bit} {
  set flop [flop_named "u_regs.abort_count\[$bit\]"]
  lappend count_flops $flop
  set count($bit) [net_of $flop Q]
}
set event_flop [flop_named u_sequencer.framing_error_event]
set event [net_of $event_flop Q]

# The counter's own loads of the event
#
# Each load of the event (through buffers) is followed forward; a load
# whose logic reaches only ABORT_COUNT registers belongs to the counter.
proc reached_registers {iterm depth} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    return [list "(too deep)"]
  }
  set reached {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend reached {*}[reached_registers $load [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $reached]
}

set counter_loads {}
set other_loads 0
foreach iterm [$event getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set reached [reached_registers $iterm 24]
  set counter_only 1
  foreach name $reached {
    if {![string match "u_regs.abort_count*" $name]} {
      set counter_only 0
    }
  }
  if {$counter_only && [llength $reached]} {
    lappend counter_loads $iterm
  } else {
    incr other_loads
  }
}
if {[llength $counter_loads] == 0 || $other_loads == 0} {
  error "eco: the event has [llength $counter_loads] counter loads and $other_loads others"
}
puts "eco: [llength $counter_loads] of the event's loads belong to the counter"

# All ones
# Four NAND4 gates on the count's nibbles and a NOR4 on their outputs.
set counter_place [middle_of $count_flops]
set nibble_nets {}
for {set nibble 0} {$nibble < 4} {incr nibble} {
  set flops [lrange $count_flops [expr {4 * $nibble}] [expr {4 * $nibble + 3}]]
  lassign [take_spare nand4 [middle_of $flops] abort_nibble_$nibble] cell nibble_net
  foreach pin {A B C D} bit [list 0 1 2 3] {
    join_pin $cell $pin $count([expr {4 * $nibble + $bit}])
  }
  lappend nibble_nets $nibble_net
}

lassign [take_spare nor4 $counter_place abort_count_full] cell full
foreach pin {A B C D} net $nibble_nets {
  join_pin $cell $pin $net
}

# The counter's event, low while the count is full
# The multiplexer's A1 stays on its tie-low.
lassign [take_spare mux2 $counter_place abort_event_counted] cell counted
join_pin $cell A0 $event
join_pin $cell S $full
foreach iterm $counter_loads {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  detach $inst $pin
  attach $inst $pin $counted
}
touch $event

# ID bit 0 at address 0
# Two NOR4 gates decode address 0 (the second's D stays on its tie-low),
# and an AOI21 and an inverter OR the decode into the read data's bit 0.
set read_flop [flop_named "u_regs.ring_read_data\[0\]"]
set read_value [net_of $read_flop D]
for {set bit 0} {$bit < 7} {incr bit} {
  set address_flop($bit) [flop_named "u_ring_node.core_address\[$bit\]"]
  set address($bit) [net_of $address_flop($bit) Q]
}
set read_place [center_of $read_flop]

lassign [take_spare nor4 $read_place address_low_zero] cell low_zero
foreach pin {A B C D} bit {0 1 2 3} {
  join_pin $cell $pin $address($bit)
}
lassign [take_spare nor4 $read_place address_high_zero] cell high_zero
foreach pin {A B C} bit {4 5 6} {
  join_pin $cell $pin $address($bit)
}

lassign [take_spare aoi21 $read_place read_value_0_n] cell read_value_n
join_pin $cell A1 $low_zero
join_pin $cell A2 $high_zero
join_pin $cell B1 $read_value

lassign [take_spare inv $read_place read_value_0] cell new_read_value
join_pin $cell A $read_value_n
detach $read_flop D
attach $read_flop D $new_read_value

# Routing of the changed nets alone
#
# Every other net is held where it is, so that the router neither reroutes
# nor moves it, and the base's wires stay but for the changed nets.
set held {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [lsearch -exact $eco_touched_nets $net] >= 0} {
    $net setDoNotTouch 0
    continue
  }
  if {![$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 1
  }
}
set touched [unroute_touched]
puts "eco: [llength $used_spares] spares used, $touched nets to route, [llength $held] nets held"
global_route -end_incremental -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -bridge_antennas -verbose 1
with_output_to_variable text {detailed_route -check_only -output_drc $out_dir/eco_route_drc.rpt}
puts $text
if {![regexp {Number of violations = (\d+)} $text -> drc_count]} {
  error "the router's check printed no violation count"
}
set antenna_violations [check_antennas -report_file $out_dir/eco_antenna.rpt]
foreach net $held {
  $net setDoNotTouch 0
}
foreach net $eco_touched_nets {
  if {[string match "spare_*" [$net getName]]} {
    $net setDoNotTouch 1
  }
}
save_stage routed

# Reports
# The stage stops if a path through the used spares misses on the routes.
set eco_cells $used_spares
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_changed [worst_changed_slack max]
set hold_changed [worst_changed_slack min]
puts [format "eco: changed paths routed, setup %.3f hold %.3f" $setup_changed $hold_changed]
report_stage_paths eco
record_stage eco [dict create drc $drc_count antenna $antenna_violations]
if {$setup_changed < 0 || $hold_changed < 0 || $drc_count > 0 || $antenna_violations > 0} {
  error "eco: the change misses on the routed layout"
}
