# Fill of the partition's SRAM channel: cell area over row area between
# the four macros' pin edges, across the SRAM block

source $::env(FLOW_DIR)/common.tcl
read_db $::env(CHANNEL_DB)

set srams [insts_of_master $sram_master]
if {[llength $srams] != 4} {
  error "channel: [llength $srams] instances of $sram_master, not 4"
}

# The pin edges face each other: the south pair's top and the north pair's
# bottom
set x0 ""
foreach sram $srams {
  set box [$sram getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box xMax] [$box yMax] [$box yMin]] x0 x1 south_top north_bottom
    continue
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set south_top [expr {min($south_top, [$box yMax])}]
  set north_bottom [expr {max($north_bottom, [$box yMin])}]
}
set y0 $south_top
set y1 $north_bottom
if {$y1 <= $y0} {
  error "channel: no channel between the SRAM pairs"
}

proc overlap {box} {
  set dx [expr {min($::x1, [$box xMax]) - max($::x0, [$box xMin])}]
  set dy [expr {min($::y1, [$box yMax]) - max($::y0, [$box yMin])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {[microns $dx] * [microns $dy]}]
}

set row_area 0.0
foreach row [[block] getRows] {
  set row_area [expr {$row_area + [overlap [$row getBBox]]}]
}
if {$row_area == 0.0} {
  error "channel: no rows in the channel"
}

# Fill, decap and tap cells only take what is left
set cell_area 0.0
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set area [overlap [$inst getBBox]]
  if {$area > 0} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Rows of the controller's region that its registers leave free are closed
# to every other cell
set region_free 0.0
set region [[block] findRegion mbist]
if {$region ne "NULL"} {
  foreach box [$region getBoundaries] {
    set region_rows 0.0
    foreach row [[block] getRows] {
      set row_box [$row getBBox]
      set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
      set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set region_rows [expr {$region_rows + [microns $dx] * [microns $dy]}]
      }
    }
    set region_cells 0.0
    foreach group [[block] getGroups] {
      if {[$group getRegion] ne $region} {
        continue
      }
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set region_cells [expr {$region_cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    set region_free [expr {$region_free + max(0.0, $region_rows - $region_cells)}]
  }
}

set fill [expr {$cell_area / $row_area}]
set load [expr {($cell_area + $region_free) / $row_area}]
puts [format "channel: %.2f to %.2f um across, %.2f to %.2f um up, %.0f um2 of rows" \
  [microns $x0] [microns $x1] [microns $y0] [microns $y1] $row_area]
puts [format "channel: %d cells, %.0f um2, fill %.3f; with the controller region's %.0f um2 of free rows, %.3f" \
  $cells $cell_area $fill $region_free $load]
if {[info exists ::env(CHANNEL_FILL_MAX)] && $load > $::env(CHANNEL_FILL_MAX)} {
  error [format "channel: load %.3f over %.2f" $load $::env(CHANNEL_FILL_MAX)]
}
