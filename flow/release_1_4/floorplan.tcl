# Released floorplan of either level, held to the die area that its settings lock

source $::env(FLOW_DIR)/$::env(FLOW_DESIGN)/floorplan.tcl

# The released script has already saved the floorplan, so an outline over
# the limit removes it again before the stage stops.
set die_box [[block] getDieArea]
set die_x [microns [$die_box dx]]
set die_y [microns [$die_box dy]]
set die_um2 [expr {$die_x * $die_y}]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2 (limit %.0f), aspect %.3f" \
  $die_x $die_y $die_um2 $die_area_max [expr {max($die_x, $die_y) / min($die_x, $die_y)}]]
if {$die_um2 > $die_area_max} {
  file delete $out_dir/floorplan.odb
  error [format "die area %.0f um2 exceeds the locked %.0f um2" $die_um2 $die_area_max]
}
