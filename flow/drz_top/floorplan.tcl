# drz_top floorplan: partition stack, columns, facing regions and pins

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/pins.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(FLOW_BLOCK_LEF)
read_timing_views {slow typ fast}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# Die size
set partition_insts {}
foreach name $partitions {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    error "no partition $name of $partition_master"
  }
  lappend partition_insts $inst
}
if {[llength [insts_of_master $partition_master]] != [llength $partitions]} {
  error "[llength [insts_of_master $partition_master]] instances of $partition_master, expected [llength $partitions]"
}
set partition_db [[lindex $partition_insts 0] getMaster]
set partition_width [microns [$partition_db getWidth]]
set partition_height [microns [$partition_db getHeight]]

set site [core_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set count [llength $partitions]
set stack_height [expr {$count * $partition_height + ($count - 1) * $partition_channel}]
set side [expr {$stack_height + 2 * $stack_margin + 2 * $core_margin_y}]
set rows [expr {int(ceil(($side - 2 * $core_margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil(($side - 2 * $core_margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set aspect [expr {$die_width / $die_height}]
puts [format "floorplan: partition %.2f x %.2f um, stack %.2f um high, die %.2f x %.2f um (aspect %.3f)" \
  $partition_width $partition_height $stack_height $die_width $die_height $aspect]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  error "die aspect $aspect is outside $aspect_min to $aspect_max"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Partition stack, u_band0 in the north
set columns [expr {$core_x1 - $core_x0 - $partition_width}]
set stack_x [snap [expr {$core_x0 + $columns * $west_column_share}] $site_width $core_x0]
set top_y [snap [expr {$core_y1 - $stack_margin - $partition_height}] $row_height $core_y0]
set partition_y {}
set index 0
foreach inst $partition_insts {
  set y [expr {$top_y - $index * ($partition_height + $partition_channel)}]
  lappend partition_y $y
  place_macro -macro_name [$inst getName] -location [list [format %.3f $stack_x] [format %.3f $y]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set halo_bottom [expr {$index == $count - 1 ? $y - $core_y0 : $partition_halo_y}]
  set halo_top [expr {$index == 0 ? $core_y1 - $y - $partition_height : $partition_halo_y}]
  $inst setHalo [dbu $partition_halo_x] [dbu $halo_bottom] [dbu $partition_halo_x] [dbu $halo_top]
  puts [format "floorplan: %s at %.2f %.2f R0" [$inst getName] $stack_x $y]
  incr index
}
set stack_x1 [expr {$stack_x + $partition_width}]
set stack_y0 [lindex $partition_y end]
set stack_y1 [expr {[lindex $partition_y 0] + $partition_height}]
puts [format "floorplan: west column %.2f um, east column %.2f um, margins south %.2f north %.2f um" \
  [expr {$stack_x - $core_x0}] [expr {$core_x1 - $stack_x1}] \
  [expr {$stack_y0 - $core_y0}] [expr {$core_y1 - $stack_y1}]]

cut_rows -halo_width_x $partition_halo_x -halo_width_y $partition_halo_y

# Rows north and south of the stack keep only their parts in the columns.
# Cells have no business there, and their rails would need extra TopMetal2
# straps to reach the grid.
set blocked_x0 [dbu [expr {$stack_x - $partition_halo_x}]]
set blocked_x1 [dbu [expr {$stack_x1 + $partition_halo_x}]]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $stack_y0] && [$box yMax] <= [dbu $stack_y1]} {
    continue
  }
  if {[$box xMax] <= $blocked_x0 || [$box xMin] >= $blocked_x1} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row_site getWidth]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($blocked_x0 - $x0) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create [block] ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $step
  }
  set east_start [expr {$x0 + int(ceil(double($blocked_x1 - $x0) / $step)) * $step}]
  set east_sites [expr {($x1 - $east_start) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create [block] ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $step
  }
}

# Facing regions
#
# Distribution registers drive a partition's inputs and output registers
# capture its outputs. Each group is held in a region beside the partition
# edge that it faces, over the partition's height.
proc facing_registers {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne $direction || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![string match "in_*" $pin] && ![string match "out_*" $pin]} {
      continue
    }
    foreach other [$net getITerms] {
      set register [$other getInst]
      if {$register eq $inst || ![[$register getMaster] isSequential]} {
        continue
      }
      if {$direction eq "INPUT" && [$other isOutputSignal]} {
        lappend found $register
      }
      if {$direction eq "OUTPUT" && [$other isInputSignal]} {
        lappend found $register
      }
    }
  }
  return [lsort -unique $found]
}

set west_x0 [expr {$stack_x - $partition_halo_x - $facing_region_depth}]
set east_x0 [expr {$stack_x1 + $partition_halo_x}]
foreach inst $partition_insts y $partition_y {
  set name [$inst getName]
  set y1 [expr {$y + $partition_height}]
  foreach side {west east} direction {INPUT OUTPUT} x0 [list $west_x0 $east_x0] {
    set x1 [expr {$x0 + $facing_region_depth}]
    set registers [facing_registers $inst $direction]
    if {$registers eq {}} {
      error "no registers face the $side edge of $name"
    }
    set region [odb::dbRegion_create [block] ${name}_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region ${name}_$side]
    foreach register $registers {
      $group addInst $register
    }
    puts "floorplan: region ${name}_$side holds [llength $registers] registers"
  }
}

# Pins
#
# Each partition's pins on the top edges are centred on its middle height,
# as are its own west and east pins.
set band 0
foreach y $partition_y {
  set middle [expr {$y + $partition_height / 2}]
  set lane [expr {16 * $band}]
  set quad [expr {64 * $band}]
  set flags [expr {4 * $band}]
  place_edge_pins left [list "s_axis_tdata\[[expr {$lane + 15}]:$lane\]"] $lane_pin_pitch $middle
  place_edge_pins right [list "m_axis_tdata\[[expr {$quad + 63}]:$quad\]" \
    "m_axis_tuser\[[expr {$flags + 3}]:$flags\]"] $east_pin_pitch $middle
  incr band
}
set stack_middle [expr {($stack_y0 + $stack_y1) / 2}]
place_edge_pins left $west_control_pins $control_pin_pitch $stack_middle
place_edge_pins right $east_control_pins $control_pin_pitch $stack_middle

set ring_count [llength [ports_of $ring_pins]]
place_edge_pins top $ring_pins $ring_pin_pitch \
  [expr {$ring_pin_start + ($ring_count - 1) * $ring_pin_pitch / 2}]

set west_middle [expr {($core_x0 + $stack_x) / 2}]
set east_middle [expr {($stack_x1 + $core_x1) / 2}]
place_edge_pins bottom $south_scan_in_pins $south_pin_pitch $west_middle
place_edge_pins bottom $south_clock_pins $south_pin_pitch $stack_x
place_edge_pins bottom $south_scan_out_pins $south_pin_pitch $east_middle
check_all_pins_placed

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
