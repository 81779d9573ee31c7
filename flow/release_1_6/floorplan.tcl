# Released floorplan of either level, with the self-test controller's
# region in the partition and release 1.4's pins on the top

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

# Controller region
#
# The region holds the controller's registers and the placer keeps every
# other cell out of it, so it is sized to them: their synthesized area at
# the settings' density and aspect. It is centred across the gap between
# the west and east SRAM pairs and halfway up the channel, and must lie
# within the channel's rows.
if {[info exists mbist_registers]} {
  set registers {}
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[string match $mbist_registers [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  if {$registers eq {}} {
    floorplan_fault "no register matches $mbist_registers"
  }
  set width [expr {sqrt($area / $region_density * $region_aspect)}]
  set height [expr {$area / $region_density / $width}]
  set center_x [expr {($west_x + $east_x + $sram_width) / 2}]
  set center_y [expr {($south_pin_y + $north_pin_y) / 2}]
  set x0 [expr {$center_x - $width / 2}]
  set y0 [expr {$center_y - $height / 2}]
  set x1 [expr {$center_x + $width / 2}]
  set y1 [expr {$center_y + $height / 2}]
  if {$y0 < $south_pin_y + $sram_halo_y || $y1 > $north_pin_y - $sram_halo_y} {
    floorplan_fault [format "controller region %.2f um high does not fit the channel's rows" $height]
  }

  set region [odb::dbRegion_create [block] mbist]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region mbist]
  foreach inst $registers {
    $group addInst $inst
  }
  puts [format "floorplan: region mbist %.2f %.2f to %.2f %.2f holds %d cells" $x0 $y0 $x1 $y1 [llength $registers]]
}

# Core reset synchronizer region
#
# In the west column beside the facing regions, at the stack's middle
# height, so that its reset reaches both columns and all four partitions
# alike. The group takes the synchronizer's bypass mux too: the test_mode
# load whose other inputs include a synchronizer register. Sized as the
# controller's region.
if {[info exists reset_sync_registers]} {
  set cells {}
  foreach inst [[block] getInsts] {
    if {[string match $reset_sync_registers [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend cells $inst
    }
  }
  if {$cells eq {}} {
    floorplan_fault "no register matches $reset_sync_registers"
  }
  set test_mode_net [[[block] findBTerm test_mode] getNet]
  set bypass {}
  foreach iterm [$test_mode_net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || $net eq $test_mode_net} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [lsearch -exact $cells [$driver getInst]] >= 0} {
        lappend bypass $inst
        break
      }
    }
  }
  if {[llength $bypass] != 1} {
    floorplan_fault "[llength $bypass] test_mode loads take a synchronizer register, not 1"
  }
  lappend cells {*}$bypass

  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set width [expr {sqrt($area / $region_density * $region_aspect)}]
  set height [expr {$area / $region_density / $width}]
  set center_y [expr {($stack_y0 + $stack_y1) / 2}]
  set x0 [expr {$west_x0 - $width}]
  set y0 [expr {$center_y - $height / 2}]
  set x1 $west_x0
  set y1 [expr {$center_y + $height / 2}]

  set region [odb::dbRegion_create [block] reset_sync]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region reset_sync]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "floorplan: region reset_sync %.2f %.2f to %.2f %.2f holds %d cells" $x0 $y0 $x1 $y1 [llength $cells]]
}

# Release 1.4's pins
#
# Every signal pin takes the layer, shape and place that it has in release
# 1.4's routed top, and the die must be that top's. A port that either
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
    floorplan_fault "die $die differs from release 1.4's $frozen_die"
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
      floorplan_fault "release 1.4's port $name is not in the netlist"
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
    floorplan_fault "ports not in release 1.4's top: $missing"
  }
  puts "floorplan: [llength $copied] pins copied from $def_file"
}

save_stage floorplan
