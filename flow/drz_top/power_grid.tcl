# drz_top power grid: rails and TopMetal1 in the columns, TopMetal2 across the die

source $::env(FLOW_DIR)/common.tcl
load_stage scan [list $timing_corner]

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# TopMetal2 strap pattern
#
# The pitch divides the stack period (a partition and a channel), so every
# partition sees the same straps and none lies across a partition edge or
# in a channel, where it would find no pins to land on.
set bottom ""
foreach inst [insts_of_master $partition_master] {
  set y [microns [[$inst getBBox] yMin]]
  if {$bottom eq "" || $y < $bottom} {
    set bottom $y
  }
}
set partition_height [microns [[[lindex [insts_of_master $partition_master] 0] getMaster] getHeight]]
set period [expr {$partition_height + $partition_channel}]
set pairs [expr {round($period / $die_strap_pitch)}]
set pitch [expr {floor($period / $pairs * 100) / 100}]
set core_y0 [microns [[[block] getCoreArea] yMin]]
set offset [expr {fmod($bottom + $die_strap_inset - $core_y0, $pitch)}]
puts [format "power grid: %d strap pairs per partition, pitch %.2f um, offset %.2f um" $pairs $pitch $offset]

# Core grid
#
# The TopMetal2 straps run from the west to the east die edge, where they
# become the top's supply pins, so the chip grid feeds them at both ends.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $die_strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $column_strap_layer -width $column_strap_width \
  -pitch $column_strap_pitch -offset $column_strap_offset
add_pdn_stripe -grid core_grid -layer $die_strap_layer -width $die_strap_width \
  -spacing $die_strap_spacing -pitch $pitch -offset $offset \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $column_strap_layer]
add_pdn_connect -grid core_grid -layers [list $column_strap_layer $die_strap_layer]

# Partition grid: TopMetal2 straps onto the partitions' TopMetal1 pins
define_pdn_grid -name partition_grid -macro -cells $partition_master -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition_grid -layers [list $partition_supply_layer $die_strap_layer]

pdngen

# Supply pins at the strap ends only
#
# The grid generator makes each TopMetal2 strap a pin along its whole length
# as well as at its two ends. The chip grid joins the straps at the west and
# east die edges only, and a pin along the strap would let the drop analysis
# feed it everywhere, so we keep the end pins alone.
set block [ord::get_db_block]
set end_pin_length [expr {20 * [$block getDbUnitsPerMicron]}]
foreach net [list $power_net $ground_net] {
  set bterm [$block findBTerm $net]
  set end_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getDX] <= $end_pin_length} {
        lappend end_shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $end_shapes {
    lassign $shape layer x0 y0 x1 y1
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus FIRM
  puts "power grid: $net has [llength $end_shapes] end pins"
}

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

save_stage power_grid
