# Released floorplan of either level, with release 1.5's controller region
# in the partition and release 1.1's pins on the top

source $::env(FLOW_DIR)/$::env(FLOW_DESIGN)/floorplan.tcl

set die_box [[block] getDieArea]
set die_x [microns [$die_box dx]]
set die_y [microns [$die_box dy]]
set die_um2 [expr {$die_x * $die_y}]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2 (limit %.0f), aspect %.3f" \
  $die_x $die_y $die_um2 $die_area_max [expr {max($die_x, $die_y) / min($die_x, $die_y)}]]

# The released script has already saved the floorplan, so a fault found
# here removes it again before the stage stops.
proc floorplan_fault {message} {
  file delete $::out_dir/floorplan.odb
  error $message
}

if {$die_um2 > $die_area_max} {
  floorplan_fault [format "die area %.0f um2 exceeds the locked %.0f um2" $die_um2 $die_area_max]
}

# Register regions
#
# A region holds a group of registers, and the placer keeps every other
# cell out of it, so each region is sized to its cells: their synthesized
# area at the settings' density, with the settings' aspect.
proc matching_registers {patterns} {
  set found {}
  foreach inst [[block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend found $inst
        break
      }
    }
  }
  if {$found eq {}} {
    floorplan_fault "no register matches $patterns"
  }
  return $found
}

proc region_size {cells density aspect} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set width [expr {sqrt($area / $density * $aspect)}]
  return [list $width [expr {$area / $density / $width}]]
}

proc hold_in_region {name cells x0 y0 x1 y1} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: region %s %.2f %.2f to %.2f %.2f holds %d cells" $name $x0 $y0 $x1 $y1 [llength $cells]]
}

# Controller region
#
# Centred between the four SRAMs' pin edges: across the gap between the
# west and east pairs, and halfway up the channel.
if {[info exists mbist_registers]} {
  set registers [matching_registers $mbist_registers]
  lassign [region_size $registers $region_density $region_aspect] width height
  set center_x [expr {($west_x + $east_x + $sram_width) / 2}]
  set center_y [expr {($south_pin_y + $north_pin_y) / 2}]
  hold_in_region mbist $registers [expr {$center_x - $width / 2}] [expr {$center_y - $height / 2}] \
    [expr {$center_x + $width / 2}] [expr {$center_y + $height / 2}]
}

# Core reset synchronizer region
#
# In the west column beside the facing regions, at the stack's middle
# height, so that its reset reaches both columns and all four partitions
# alike. The group takes the synchronizer's bypass mux too: the test_mode
# load whose other inputs include a synchronizer register.
if {[info exists reset_sync_registers]} {
  set cells [matching_registers $reset_sync_registers]
  set test_mode_net [[[block] findBTerm test_mode] getNet]
  foreach iterm [$test_mode_net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || $net eq $test_mode_net} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [lsearch -exact $cells [$driver getInst]] >= 0} {
        lappend cells $inst
        break
      }
    }
  }
  lassign [region_size $cells $region_density $region_aspect] width height
  set center_y [expr {($stack_y0 + $stack_y1) / 2}]
  hold_in_region reset_sync $cells [expr {$west_x0 - $width}] [expr {$center_y - $height / 2}] \
    $west_x0 [expr {$center_y + $height / 2}]
}

# Release 1.1's pins
#
# Every signal pin takes the layer, shape and place that it has in release
# 1.1's routed top, and the die must be that top's. A port that either
# side lacks stops the stage, so the ports are compared too.
if {[info exists ::env(FLOW_FROZEN_DEF)]} {
  set def_file $::env(FLOW_FROZEN_DEF)
  set stream [open $def_file]
  set text [read $stream]
  close $stream

  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
    floorplan_fault "no UNITS line in $def_file"
  }
  set scale [expr {double([[block] getDbUnitsPerMicron]) / $def_units}]
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> dx0 dy0 dx1 dy1]} {
    floorplan_fault "no DIEAREA line in $def_file"
  }
  set frozen_die [lmap value [list $dx0 $dy0 $dx1 $dy1] {expr {round($value * $scale)}}]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  if {$die ne $frozen_die} {
    floorplan_fault "die $die differs from release 1.1's $frozen_die"
  }

  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pin_text]} {
    floorplan_fault "no PINS section in $def_file"
  }
  set tech [[ord::get_db] getTech]
  set copied {}
  foreach entry [regexp -all -inline {\n *- [^;]*;} "\n$pin_text"] {
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
      continue
    }
    set pattern {- (\S+) \+ NET \S+ .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;}
    if {![regexp -- $pattern $entry -> name layer_name rx0 ry0 rx1 ry1 status px py]} {
      floorplan_fault "unread pin in $def_file: [string trim $entry]"
    }
    set name [string map {\\ {}} $name]
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      floorplan_fault "release 1.1's port $name is not in the netlist"
    }
    set layer [$tech findLayer $layer_name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer \
      [expr {round(($px + $rx0) * $scale)}] [expr {round(($py + $ry0) * $scale)}] \
      [expr {round(($px + $rx1) * $scale)}] [expr {round(($py + $ry1) * $scale)}]
    # The database calls a DEF pin's FIXED status FIRM
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    lappend copied $name
  }
  set missing {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $copied [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {$missing ne {}} {
    floorplan_fault "ports not in release 1.1's top: $missing"
  }
  puts "floorplan: [llength $copied] pins copied from $def_file"
}

save_stage floorplan
