# Pin placement along the die edges

# Ports that match a pattern, in ascending bit order. A pattern is a glob
# (out_pixels[*]) or a bit range (s_axis_tdata[31:16]).
proc ports_in_order {pattern} {
  set low 0
  set high -1
  if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $pattern -> base high low]} {
    set pattern "$base\\\[*\\\]"
  } else {
    set pattern [string map {[ \\[ ] \\]} $pattern]
  }
  set found {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      if {$high >= 0 && ($bit < $low || $bit > $high)} {
        continue
      }
      lappend found [list $bit $name]
    }
  }
  if {$found eq {}} {
    error "no port matches $pattern"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_in_order $pattern]
  }
  return $names
}

# Places the ports of a list in order along one edge, centred on a point of
# that edge: bottom to top on the left and right edges, west to east on the
# top and bottom edges.
proc place_edge_pins {edge patterns pitch center} {
  global pin_layer pin_layer_vertical
  set names [ports_of $patterns]
  set die [[block] getDieArea]
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [format %.3f [expr {$first + $index * $pitch}]]
    switch $edge {
      left   { set layer $pin_layer; set location [list 0 $along] }
      right  { set layer $pin_layer; set location [list [microns [$die xMax]] $along] }
      bottom { set layer $pin_layer_vertical; set location [list $along 0] }
      top    { set layer $pin_layer_vertical; set location [list $along [microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[block] getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed && [$bterm getSigType] ni {POWER GROUND}} {
      lappend missing [$bterm getName]
    }
  }
  if {$missing ne {}} {
    error "ports without a pin: $missing"
  }
}
