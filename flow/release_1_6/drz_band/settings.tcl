# drz_band_t64_1_6 layout settings: release 1.4's partition, with these changes

source flow/release_1_4/drz_band/settings.tcl

set thread_count 6
set layout_thread_count 6

# Floorplan
#
# Release 1.4's SRAM block and core height (249 rows, a die 948.78 um high)
# are kept, so four partitions still stack in release 1.4's top. The width
# follows from the cells as for release 1.0. The locked die area of
# 2,700,000 um2 allows a die 2,845.7 um wide, a core of 2,836.1 x 941.22 um,
# which at 52% holds
#   (2,836.1 x 941.22 x 0.52 - 1,056,669) / 1.25 = 265,100 um2
# of synthesized cells, about 30,900 um2 over release 1.4's netlist. The
# floorplan stage stops beyond that.
set die_area_max 2700000.0

# Memory self-test controller
#
# Its registers drive the BIST pins of all four SRAMs, whose control and
# address pins sit near the middle of each pin edge, and it reads the four
# banks' read-data registers in front of the read pins. As in release 1.5
# the registers are held in a region centred between the four pin edges,
# in the middle of the channel. Here the channel is 139.86 um and the
# spare stage's read-data keep-outs leave its middle 49.9 um, so the
# region (about 130 x 43 um for 45 flops) lies inside that strip.
set mbist_registers {u_mbist.*}
set region_density 0.4
set region_aspect 3.0

# Pins: release 1.4's, with the self-test start among the control inputs
# and its done and fail flags after out_valid, as in release 1.5
set west_pins {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  test_mode rst_n
  in_drain_address[*]
  in_drain_emit in_drain_valid in_mbist_start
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
  out_mbist_done out_mbist_fail[*]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}

# SRAM check after the tree
#
# Every clock pin of a macro is on the core clock, and the Liberty times
# B_DOUT from B_CLK alone and the BIST pins from their own clock pins. A
# BIST read is therefore timed right only while B_BIST_CLK sees B_CLK's
# edge, and a late one delays the read data one for one on the path that
# sets the period. The bound of 50 ps at every corner leaves over 0.14 ns
# of the read's worst case at sign-off (+0.19 ns at the check's slew and
# load limits). The enables have no timing arc at all.
set sram_clock_slew_limit 0.10
set sram_read_load_limit 10.0
set sram_clock_pairs {{A_CLK A_BIST_CLK} {B_CLK B_BIST_CLK}}
set sram_clock_difference_limit 0.050
set sram_bist_enables {A_BIST_EN B_BIST_EN}
