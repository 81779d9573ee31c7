# drz_top_t64 layout settings: the release's at 115 MHz, with these changes

source flow/drz_top/settings.tcl

set thread_count 8

# Kit SRAM of the partitions
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist

# Floorplan
#
# The released stack and square die around partitions of about
# 2,770 x 949 um: 4 x 949 + 3 x 30 = 3,885 um of stack and a side of about
# 3,998 um, 16.0 mm2, which leaves about 1,200 um for the two columns. The
# floorplan stage stops on a die over the locked 16,800,000 um2.
set die_area_max 16800000.0

# Spare cells, right after placement: release 1.3's 10 groups
source flow/release_1_3/spare_group.tcl
set spare_units {
  regs u_regs.* 5
  sequencer u_sequencer.* 2
  out u_out.* 2
  stream_in u_stream_in.input_data* 1
}
set spare_keepouts 0
set spare_sram_keepout 60.0

# Global placement
#
# Global placement leaves a few dozen cells over the partitions, at 0.55 and
# 0.60 alike. Most are buffers that its own timing repair puts on the Steiner
# points of nets that run past the stack (the resets, test_mode, scan_en,
# the stream input's broadcast nets), and it stops near its overflow target
# before they are pushed out. The legalizer then moves each to the nearest
# column, up to 1.6 mm, where placement repair times it. Some repair buffers
# also join the facing group of the register whose net they split, and the
# legalizer pulls them into that region however far away repair put them.
# At the released 0.60 the legalizer once moved 122 cells up to 4.2 mm and
# the reset into u_out missed recovery, which later placements did not
# repeat. 0.55 stays.
set place_density 0.55

# Held ports
#
# The constraints hold test_mode in both modes, so placement repair leaves
# its net as it is, and the net runs from its south pin past all four
# partitions to the reset muxes of both columns. An earlier top failed
# sign-off's slew limit there (3.09 ns for 2.51). The stage after placement
# repair buffers it with its case analysis lifted. scan_en gets its tree
# from the clock tree stage on, where the flow frees it, and rst_n and
# rst_ring_n are timed, so repair buffers them.
set held_port_trees {test_mode}

# ECO on the routed level
#
# Input ports get a buffer of their own where repair left logic on them.
# The ports that the SDC holds by case analysis never switch in a mode and
# are left as they are.
set eco_case_ports {test_mode scan_en}
set eco_port_buffer sg13g2_buf_4
set eco_port_load_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp}
