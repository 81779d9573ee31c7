# drz_band_t64 layout settings: the release's at 115 MHz, with these changes

source flow/drz_band/settings.tcl

set thread_count 8

# Kit SRAM: one 1024 x 32 two-port macro for each bank
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist

# Floorplan
#
# The SRAM block is the released 2 x 2 block of the taller macro
# (685.49 x 385.37 um), so the core height is
#   2 x 385.37 + 140 + 2 x 15 = 940.7 um, 249 rows or 941.2 um.
# The channel is half the released one, or the core would be 1,080 um high
# and the partition about 2.4:1. The width follows from the cells as for
# release 1.0, with 1,056,700 um2 of SRAMs:
#   (235,000 x 1.25 + 1,056,700) / 0.52 = 2.60 mm2, so 2,760 x 941 um (2.9:1).
# A die of 2,660,000 um2, the locked limit, is reached at about 248,000 um2
# of synthesized cells, and the floorplan stage stops beyond it.
set sram_channel 140.0
set sram_edge_margin 15.0
set sram_edge_margin_min 10.0
set sram_edge_margin_max 20.0
set aspect_min 2.8
set aspect_max 3.2
set die_area_max 2660000.0

# Pins: as released, with the drain address as wide as the netlist has it
set west_pins {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  test_mode rst_n
  in_drain_address[*]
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

# Spare cells, right after placement: release 1.3's 15 groups
#
# The read-data keep-outs reach 45 um from the pins, which covers the
# 43 um of read-data wire that the SRAM check's 10 fF allows. Release 1.3's
# 60 um leave only 19.9 um of the 140 um channel between facing keep-outs,
# which the accumulators fill, so the groups moved there were legalized
# back into a keep-out.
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
set spare_sram_keepout 45.0

# ECO on the routed level
#
# Input ports get a buffer of their own where repair left logic on them.
# The ports that the SDC holds by case analysis never switch in a mode and
# are left as they are.
set eco_case_ports {test_mode scan_en}
set eco_port_buffer sg13g2_buf_4
set eco_port_load_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp}
