# Clock skew at the port registers of both levels, sourced by flat_timing.tcl

# Register clock pins by clock, with their arrivals
#
# An arrival is taken midway between early and late, and the reference of
# each clock is the mean over its registers in the flat design with the
# macros left out, as for the port budgets of this session.
set arrival_of [dict create]
set clock_of [dict create]
set clock_pins_of [dict create]
set macro_pins [dict create]
set reference_of [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [get_cells -of_objects $pin]
    set instance_name [get_full_name $instance]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at $name"
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict set arrival_of $name $arrival
    dict set clock_of $name $clock_name
    dict lappend clock_pins_of $instance_name $name
    if {[string match {RM_*} [get_property $instance ref_name]]} {
      dict set macro_pins $name 1
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register on $clock_name"
  }
  dict set reference_of $clock_name [expr {$sum / $count}]
}

# Pins at the far end of the paths from or to an object
#
# A walk from a pin stops at a wire that crosses a partition's edge, while
# a walk from a net takes all its loads or drivers over the flat design. So
# the walk is begun again from the net of every driver (forward) or load
# (backward) that it reaches.
proc reach {direction object} {
  set found {}
  set visited [dict create]
  set pending [list $object]
  while {[llength $pending]} {
    set from [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$direction eq "forward"} {
      set ends [get_fanout -from $from -endpoints_only]
      set pins [get_fanout -from $from]
      set turn output
    } else {
      set ends [get_fanin -to $from -startpoints_only]
      set pins [get_fanin -to $from]
      set turn input
    }
    lappend found {*}$ends
    set end_names [lmap pin $ends { get_full_name $pin }]
    foreach pin $pins {
      if {[get_property $pin direction] ne $turn || [get_property $pin is_port]
          || [get_full_name $pin] in $end_names} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [dict exists $visited [get_full_name $net]]} {
        continue
      }
      dict set visited [get_full_name $net] 1
      lappend pending $net
    }
  }
  return [lsort -unique $found]
}

# Clock pins of the registers at the far end of port paths
#
# Endpoints are data pins, of which only those on registers count: antenna
# diodes end paths too. The scan data pin counts only on scan ports, since
# a functional net also feeds the next link of a chain.
proc endpoint_clock_pins {pins scan within} {
  global clock_pins_of
  set found {}
  foreach pin $pins {
    set instance_name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $clock_pins_of $instance_name]} {
      continue
    }
    if {$within ne "" && ![string match $within $instance_name]} {
      continue
    }
    set is_scan [expr {[get_property $pin lib_pin_name] eq "SCD"}]
    if {$is_scan != $scan} {
      continue
    }
    lappend found {*}[dict get $clock_pins_of $instance_name]
  }
  return $found
}

proc startpoint_clock_pins {pins within} {
  global arrival_of
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $arrival_of $name]} {
      continue
    }
    if {$within ne "" && ![string match $within $name]} {
      continue
    }
    lappend found $name
  }
  return $found
}

# Groups: name and the clock pins found for it
set groups [dict create]

# Top ports
set top_port_sets {
  s_axis {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready}
  m_axis {m_axis_*}
  ring   {ring_in_* ring_out_*}
}
if {$mode eq "shift"} {
  lappend top_port_sets scan {scan_in* scan_out*}
}
foreach {set_name patterns} $top_port_sets {
  set scan [expr {$set_name eq "scan"}]
  set pins {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend pins {*}[endpoint_clock_pins [reach forward $port] $scan ""]
    } else {
      lappend pins {*}[startpoint_clock_pins [reach backward $port] ""]
    }
  }
  dict set groups "top $set_name" $pins
}

# Partition ports: the top's distribution and output registers against
# the partition's first and last registers, seen through the nets that
# cross each partition's edge
foreach partition $partitions {
  set inside "$partition/*"
  set pins {}
  foreach pin [get_pins $partition/in_*] {
    set net [get_nets -of_objects $pin]
    lappend pins {*}[startpoint_clock_pins [reach backward $net] ""]
    lappend pins {*}[endpoint_clock_pins [reach forward $net] 0 $inside]
  }
  foreach pin [get_pins $partition/out_*] {
    set net [get_nets -of_objects $pin]
    lappend pins {*}[startpoint_clock_pins [reach backward $net] $inside]
    foreach load [endpoint_clock_pins [reach forward $net] 0 ""] {
      if {![string match $inside $load]} {
        lappend pins $load
      }
    }
  }
  dict set groups "$partition ports" $pins
}

# Spread against the mean, by group and clock
set table [open $out_dir/${mode}_${corner}_port_skew.rpt w]
set header [format "%-16s %-9s %5s %8s %8s %8s %8s %7s %7s  %s" \
  group clock flops min_ns max_ns mean_ns ref_ns worst_ns limit_ns result]
puts "SKEW $mode $corner $header"
puts $table $header
dict for {group pins} $groups {
  if {![llength $pins]} {
    lappend failures "no registers found on the paths of $group"
    continue
  }
  set by_clock [dict create]
  foreach pin [lsort -unique $pins] {
    dict lappend by_clock [dict get $clock_of $pin] $pin
  }
  dict for {clock_name clock_pins} $by_clock {
    set reference [dict get $reference_of $clock_name]
    set period [get_property [get_clocks $clock_name] period]
    set arrivals {}
    set worst 0.0
    set worst_pin ""
    foreach pin $clock_pins {
      set arrival [dict get $arrival_of $pin]
      lappend arrivals $arrival
      if {abs($arrival - $reference) > $worst} {
        set worst [expr {abs($arrival - $reference)}]
        set worst_pin $pin
      }
    }
    # Sign-off's bound on port-register skew is the larger of 2% of the
    # period and 300 ps, or of 3% and 500 ps at a level that holds macros.
    # Both levels hold macros (the partition its SRAMs, the top its
    # partitions), so every group here is held to the larger of 3% and
    # 500 ps: 0.5 ns on clk in func (3% of 8.695 ns is 0.26 ns), and 1.2 ns
    # on the 40 ns clocks (clk in shift, clk_ring in both modes).
    # FLAT_SKEW_LIMIT, in ns, replaces the bound for the bad-input case.
    set limit [expr {max(0.03 * $period, 0.5)}]
    if {[info exists ::env(FLAT_SKEW_LIMIT)] && $::env(FLAT_SKEW_LIMIT) ne ""} {
      set limit $::env(FLAT_SKEW_LIMIT)
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set result [expr {$worst <= $limit ? "ok" : "FAIL"}]
    set line [format "%-16s %-9s %5d %8.3f %8.3f %8.3f %8.3f %7.3f %7.3f  %s" \
      $group $clock_name [llength $clock_pins] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $mean $reference $worst $limit $result]
    puts "SKEW $mode $corner $line"
    puts $table "$line  $worst_pin"
    if {$result ne "ok"} {
      lappend failures [format "%s on %s: %s is %.3f ns from the mean, limit %.3f ns" \
        $group $clock_name $worst_pin $worst $limit]
    }
  }
}
close $table
