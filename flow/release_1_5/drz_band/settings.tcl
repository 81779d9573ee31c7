# drz_band_1_5 layout settings: the release's at 115 MHz, with these changes

source flow/drz_band/settings.tcl

set thread_count 8

# Floorplan
#
# The released core height is kept (782.46 um of rows, a die 790.02 um
# high), so four partitions still stack in release 1.1's top. The width
# follows from the cells as for release 1.0. The locked die area of
# 1,820,000 um2 allows a die 2,303.7 um wide, a core of 2,294.1 x 782.46 um,
# which at 52% holds
#   (2,294.1 x 782.46 x 0.52 - 602,600) / 1.25 = 264,000 um2
# of synthesized cells, about 30,600 um2 over release 1.0's netlist. The
# floorplan stage stops beyond that.
set die_area_max 1820000.0

# Memory self-test controller
#
# Its registers drive the BIST pins of all four SRAMs, whose control and
# address pins sit near the middle of each pin edge (x = 310 to 375 um of
# the macro), and it reads the four banks' read-data registers in front of
# the read pins. The registers are held in a region in the middle of the
# SRAM channel, between the four control pin groups. A region is sized to
# its cells alone: their synthesized area at 40% density, which leaves room
# for the larger scan flops and a few buffers, three times as wide as it
# is high.
set mbist_registers {u_mbist.*}
set region_density 0.4
set region_aspect 3.0

# Pins: as released, with the self-test start among the control inputs and
# its done and fail flags after out_valid
set west_pins {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  test_mode rst_n
  in_drain_address[0] in_drain_address[1] in_drain_address[2]
  in_drain_address[3] in_drain_address[4] in_drain_address[5]
  in_drain_address[6] in_drain_address[7] in_drain_address[8]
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

# Spare cells, right after placement: release 1.3's 15 groups and
# keep-outs, in the released 280 um channel
source flow/release_1_3/spare_group.tcl
set spare_units {
  normalizer0 g_bank*0*.u_normalizer.* 1
  normalizer1 g_bank*1*.u_normalizer.* 1
  normalizer2 g_bank*2*.u_normalizer.* 1
  normalizer3 g_bank*3*.u_normalizer.* 1
  overlap u_overlap.* 4
  crossbar u_crossbar.* 3
  bank_acc g_bank*.u_bank_acc.* 2
  coord_gen u_coord_gen.* 2
}
set spare_keepouts 4
set spare_sram_keepout 60.0

# SRAM check after the tree
#
# Each macro's BIST clock pins are on the core clock with its functional
# ones, and the Liberty times B_DOUT from B_CLK alone, so both pins of a
# port must see the same edge. The enables have no timing arc at all.
set sram_clock_slew_limit 0.10
set sram_read_load_limit 10.0
set sram_clock_pairs {{A_CLK A_BIST_CLK} {B_CLK B_BIST_CLK}}
set sram_clock_difference_limit 0.050
set sram_bist_enables {A_BIST_EN B_BIST_EN}

# ECO on the routed level
#
# Input ports get a buffer of their own where repair left logic on them.
# The ports that the SDC holds by case analysis never switch in a mode and
# are left as they are.
set eco_case_ports {test_mode scan_en}
set eco_port_buffer sg13g2_buf_4
set eco_port_load_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp}
