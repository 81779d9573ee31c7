# drz_band layout settings, by stage

set thread_count 4
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan
#
# The core height is set by the SRAM stack: two SRAMs (219.77 um each),
# the channel between them and a margin to the north and south core edges,
# 2 x 219.77 + 280 + 2 x 30 = 779.5 um, rounded to whole rows (3.78 um).
# The core width then gives the utilization:
#   core area = (cell area x cell_growth + 4 x 685.49 x 219.77) / utilization
# where cell_growth covers scan flops, clock tree, buffers and repair.
# With the planned 312,000 um2 of synthesized cells this is
#   (312,000 x 1.25 + 602,600) / 0.52 = 1.91 mm2, so 2,450 x 782 um (3.1:1),
# and with the 221,000 um2 of the present netlist
#   (221,000 x 1.25 + 602,600) / 0.52 = 1.69 mm2, so 2,160 x 782 um (2.8:1).
# The floorplan script prints the figures for the netlist it reads.
set utilization 0.52
set cell_growth 1.25
set aspect_min 2.6
set aspect_max 3.4
set core_margin_x 4.8
set core_margin_y 3.78

# SRAM block: a 2 x 2 block in the middle of the core. The north pair is
# placed R0 and the south pair MX, so that every pin edge faces the channel.
set sram_channel 280.0
set sram_edge_margin 30.0
set sram_edge_margin_min 20.0
set sram_edge_margin_max 40.0
set sram_pair_gap 20.0

# Keep-out around each SRAM. Rows are cut back by the same amount, so the
# pin escapes on Metal2 and Metal3 have 15 um free of cells. The gap
# between the two SRAMs of a pair is exactly covered by their keep-outs.
set sram_halo_x 10.0
set sram_halo_y 15.0

# Placement repair: a read-data register farther than this from its SRAM pin
# is moved to the channel in front of the pin, just past the keep-out. The
# plan allows about 100 um, because the read leaves under 1 ns of the period.
set read_register_reach 60.0
set read_register_depth 18.0

# Pins: inputs on the west edge, outputs on the east edge, each group in
# bit order and centred on the core's middle height.
set pin_layer Metal3
set pin_layer_vertical Metal2
set west_pin_pitch 8.4
set east_pin_pitch 6.3
set west_pins {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  test_mode rst_n
  in_drain_address[0] in_drain_address[1] in_drain_address[2]
  in_drain_address[3] in_drain_address[4] in_drain_address[5]
  in_drain_address[6] in_drain_address[7] in_drain_address[8]
  in_drain_emit in_drain_valid
  in_data[0] in_data[1] in_data[2] in_data[3]
  in_data[4] in_data[5] in_data[6] in_data[7]
  in_data[8] in_data[9] in_data[10] in_data[11]
  in_data[12] in_data[13] in_data[14] in_data[15]
  in_pixel_valid in_first_column in_first_row
  in_header_valid in_header_index[0] in_header_index[1] in_header_index[2]
  clk scan_en
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}
set east_pins {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  out_overflow
  out_holes[0] out_holes[1]
  out_pixels[*]
  out_holes[2] out_holes[3]
  out_valid
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}

# Tracks: pitches that match the cell grid on Metal1 to Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Power grid
#   Metal1 rails on the cell rows
#   Metal5 straps across each SRAM, over its Metal4 supply pins
#   TopMetal1 straps over the whole core, the partition's supply pins
set power_net VDD
set ground_net VSS
set rail_width 0.44
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0
set top_strap_layer TopMetal1
set top_strap_width 4.0
set top_strap_pitch 60.0
set top_strap_offset 15.0

# The SRAM grid reaches 2 um past each SRAM, inside its keep-out, so the
# rails at the edge of the cut rows keep their vias to TopMetal1.
set sram_grid_halo 2.0

# Scan
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
  {clk scan_in[4] scan_out[4]}
  {clk scan_in[5] scan_out[5]}
  {clk scan_in[6] scan_out[6]}
  {clk scan_in[7] scan_out[7]}
}
set scan_max_length 600
set scan_column_width 60.0

# Synchronizer flops are the stage registers of drz_sync and drz_reset_sync.
# No chain may end on one.
set synchronizer_pattern {*.stages*}
set synchronizer_required 1

# Global placement
set place_density 0.60
set place_timing_driven 1
set stop_on_constraint_gaps 1

# Placement and repair are timed at the slow corner alone
set timing_corner slow

# Clock tree, routing and finishing run on 8 threads
set layout_thread_count 8

# Clock tree
#
# IHP's Liberty allows a fanout of 8, on clock nets too, so leaf clusters
# hold at most 8 sinks. The clock pin is on the west edge and the tree
# reaches 2,160 um east of it. A buffer adds about 100 ps at the slow
# corner, and 800 um of trunk on Metal4 or Metal5 only about 40 ps, so the
# trunk is buffered every 800 um: at 150 um the tree was 21 levels deep
# with 2.4 ns of latency, at 800 um it is 8 levels and 1.4 ns. The skew
# bound keeps the port registers well inside the spread that sign-off
# allows around the mean clock arrival.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_buffer_distance 800.0
set cts_max_skew 0.15
set small_clock_buffer sg13g2_buf_4

# Timing repair, at the slow and fast corners together
#
# Every end is repaired to 0.1 ns of hold, because sign-off extracts the
# fast corner with less capacitance than the flow estimates (the worst end
# read 82 ps here and 62 ps there). The margin also covers the SRAM
# write-data pins, which need about 1 ns of hold at the slow corner.
set repair_corners {slow fast}
set setup_margin 0.05
set hold_margin 0.1

# Global routing
#
# Metal2 and Metal3 carry the pin access and the cells' own wiring, and
# are kept the most free.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 10

# Detailed routing and fill. No decap cells: they break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
