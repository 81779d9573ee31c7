# drz_band floorplan: core, SRAM block, keep-outs and pins

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/pins.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_timing_views {slow typ fast}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# Core size
set srams [insts_of_master $sram_master]
if {[llength $srams] != 4} {
  error "expected 4 instances of $sram_master, found [llength $srams]"
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master_db getWidth]]
set sram_height [microns [$sram_master_db getHeight]]
set sram_area [expr {4 * $sram_width * $sram_height}]
set cell_area [standard_cell_area]

set site [core_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set core_area [expr {($cell_area * $cell_growth + $sram_area) / $utilization}]
set stack_height [expr {2 * $sram_height + $sram_channel + 2 * $sram_edge_margin}]
set rows [expr {int(ceil($stack_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set aspect [expr {$core_width / $core_height}]

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.1f x %.1f um (%.2f mm2, aspect %.2f)" \
  $cell_area $sram_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] $aspect]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  error "core aspect $aspect is outside $aspect_min to $aspect_max"
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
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

# SRAM block
#
# Pin edges sit on row boundaries. The south pair is placed so that its
# pin edge (its top, in MX) is the row boundary nearest to the margin,
# and the north pair's pin edge lies one channel higher.
set block_width [expr {2 * $sram_width + $sram_pair_gap}]
set west_x [snap [expr {$core_x0 + ($core_width - $block_width) / 2}] $site_width $core_x0]
set east_x [snap [expr {$west_x + $sram_width + $sram_pair_gap}] $site_width $core_x0]
set south_pin_y [snap [expr {$core_y0 + $sram_edge_margin + $sram_height}] $row_height $core_y0]
set north_pin_y [snap [expr {$south_pin_y + $sram_channel}] $row_height $core_y0]
set south_y [expr {$south_pin_y - $sram_height}]
set north_y $north_pin_y

set south_margin [expr {$south_y - $core_y0}]
set north_margin [expr {$core_y1 - $north_y - $sram_height}]
set channel [expr {$north_pin_y - $south_pin_y}]
puts [format "floorplan: SRAM channel %.2f um, margins south %.2f north %.2f um" $channel $south_margin $north_margin]
foreach margin [list $south_margin $north_margin] {
  if {$margin < $sram_edge_margin_min || $margin > $sram_edge_margin_max} {
    error "SRAM edge margin $margin is outside $sram_edge_margin_min to $sram_edge_margin_max"
  }
}

# Banks in name order: north-west, north-east, south-west, south-east
set sites_by_bank [list \
  [list $west_x $north_y R0] [list $east_x $north_y R0] \
  [list $west_x $south_y MX] [list $east_x $south_y MX]]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
foreach sram $srams place $sites_by_bank {
  lassign $place x y orientation
  place_macro -macro_name [$sram getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
  $sram setPlacementStatus FIRM
  $sram setHalo [dbu $sram_halo_x] [dbu $sram_halo_y] [dbu $sram_halo_x] [dbu $sram_halo_y]
  puts [format "floorplan: %s at %.2f %.2f %s" [$sram getName] $x $y $orientation]
}

cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Soft blockages over the strips between the SRAMs and the north and south
# core edges, so that global placement keeps logic out of them while
# repair buffers may still go there.
set block_x0 [expr {$west_x - $sram_halo_x}]
set block_x1 [expr {$east_x + $sram_width + $sram_halo_x}]
foreach {y0 y1} [list $core_y0 [expr {$south_y - $sram_halo_y}] \
                      [expr {$north_y + $sram_height + $sram_halo_y}] $core_y1] {
  if {$y1 > $y0} {
    create_blockage -region [list $block_x0 $y0 $block_x1 $y1] -soft
  }
}

# Pins
set middle [expr {[microns [[[block] getDieArea] yMax]] / 2}]
place_edge_pins left $west_pins $west_pin_pitch $middle
place_edge_pins right $east_pins $east_pin_pitch $middle
check_all_pins_placed

set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
