# drz_top layout settings, by stage

set thread_count 4
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Floorplan
#
# The four partitions are stacked north to south with a channel between
# neighbours, and the die is square around the stack:
#   stack height = 4 x partition height + 3 x channel
#   side = stack height + 2 x stack margin
# The width left beside the stack is split between the west column (input
# registers, sequencer, register file, ring node) and the east column
# (output registers). With 790 um partitions that is 4 x 790 + 3 x 30 =
# 3,250 um of stack and a side of about 3,360 um, leaving about 1,170 um
# for the two columns beside a partition 2,170 um wide.
set partition_master drz_band
set partitions {u_band0 u_band1 u_band2 u_band3}
set partition_channel 30.0
set stack_margin 45.0
set west_column_share 0.5
set aspect_min 0.95
set aspect_max 1.05
set core_margin_x 9.6
set core_margin_y 11.34

# Keep-out around each partition. Across a channel it is half the channel,
# and the outer partitions keep out to the core edge, so no rows are left
# above or below the stack: the grid could reach their rails only with
# extra TopMetal2 straps.
set partition_halo_x 5.0
set partition_halo_y [expr {$partition_channel / 2}]

# Registers that face a partition are held in a region beside its edge:
# distribution registers beside its west edge, output registers beside
# its east edge. Each region spans the partition's height.
set facing_region_depth 120.0

# Pins
#   west: lane b of s_axis_tdata beside partition b, control in the middle
#   east: band b's m_axis_tdata and m_axis_tuser beside partition b
#   north: ring pins in the north-west part
#   south: clock, reset, test and scan pins
set pin_layer Metal3
set pin_layer_vertical Metal2
set lane_pin_pitch 12.6
set east_pin_pitch 10.5
set control_pin_pitch 12.6
set ring_pin_pitch 12.48
set ring_pin_start 160.0
set south_pin_pitch 12.48
set west_control_pins {s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready}
set east_control_pins {m_axis_tvalid}
set ring_pins {
  ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]
}
set south_scan_in_pins {scan_in[*]}
set south_clock_pins {clk_ring rst_ring_n clk rst_n scan_en test_mode}
set south_scan_out_pins {scan_out[*]}

# Tracks: pitches that match the cell grid on Metal1 to Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# Power grid
#   Metal1 rails on the cell rows
#   TopMetal1 straps over the columns, joined to the rails
#   TopMetal2 straps across the whole die, the top's supply pins at the
#   west and east ends, joined to the partitions' TopMetal1 pins
#
# TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside
# them for over 50 um (TM2.bR). The straps are 10 um wide with 10 um
# between the power and ground strap of a pair, and pairs repeat about
# every 80 um, so every gap is 10 um or more. The grid script rounds the
# pitch so that it divides the stack period, and starts the pairs 15 um
# inside each partition.
set power_net VDD
set ground_net VSS
set rail_width 0.44
set column_strap_layer TopMetal1
set column_strap_width 4.0
set column_strap_pitch 60.0
set column_strap_offset 15.0
set die_strap_layer TopMetal2
set die_strap_width 10.0
set die_strap_spacing 10.0
set die_strap_pitch 80.0
set die_strap_inset 15.0
set partition_supply_layer TopMetal1

# Scan
# The partitions' chains are joined to the top pins in the RTL. The top's
# own flops form three chains on clk and one on clk_ring.
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains {
  {clk scan_in[32] scan_out[32]}
  {clk scan_in[33] scan_out[33]}
  {clk scan_in[34] scan_out[34]}
  {clk_ring scan_in[35] scan_out[35]}
}
set scan_max_length 600
set scan_column_width 60.0

# Synchronizer flops are the stage registers of drz_sync and drz_reset_sync.
# No chain may end on one.
set synchronizer_pattern {*.stages*}
set synchronizer_required 1

# Global placement
#
# Any constraint gap stops the run, but for four named items. Each
# partition's timing model checks only the rising (releasing) edge of its
# rst_n pin: the asserting edge is asynchronous by design, reaches the
# partition's reset synchronizer through its asynchronous clear, and has no
# check to time, so check_setup lists each partition's rst_n as an
# unconstrained endpoint. The exemption holds only while the rising edge at each of these
# pins still ends a timed recovery check.
set place_density 0.60
set place_timing_driven 1
set stop_on_constraint_gaps 1
set constraint_gap_exemptions {
  {{unconstrained endpoint} u_band0/rst_n fall}
  {{unconstrained endpoint} u_band1/rst_n fall}
  {{unconstrained endpoint} u_band2/rst_n fall}
  {{unconstrained endpoint} u_band3/rst_n fall}
}

# Placement and repair are timed at the slow corner alone
set timing_corner slow

# Clock tree, routing and finishing run on 8 threads
set layout_thread_count 8

# Clock tree
#
# Both trees start at the south pins. IHP's Liberty allows a fanout of 8,
# on clock nets too, so leaf clusters hold at most 8 sinks, and the trunks
# are buffered every 800 um as in the partition. The partitions' timing
# models give the insertion delay behind their clock pins, and the tree
# balances the top's registers against it. The skew bound keeps the port
# registers well inside the spread that sign-off allows around the mean
# clock arrival.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_buffer_distance 800.0
set cts_max_skew 0.15
set small_clock_buffer sg13g2_buf_4

# Timing repair, at the slow and fast corners together, with the same
# hold margin as the partition
set repair_corners {slow fast}
set setup_margin 0.05
set hold_margin 0.1

# Global routing
#
# Partition abstracts block Metal1 to TopMetal1 over their area, so the
# top's wires run in the columns and channels. Metal2 keeps half its tracks
# here, not the partition's 35%: the columns use 3% of it, but a cluster of
# clock buffers with double-spaced wires overflowed one gcell edge by a
# track at 0.65, where the router still had free tracks.
set layer_adjustments {Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 10

# Detailed routing and fill. No decap cells: they break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
