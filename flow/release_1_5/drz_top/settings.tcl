# drz_top_1_5 layout settings: the release's at 115 MHz, with these changes

source flow/drz_top/settings.tcl

set thread_count 8

# Floorplan
#
# The top is a drop-in for release 1.1's: the partitions keep release
# 1.0's height, so the released floorplan gives the same die (3,362.88 x
# 3,364.20 um, 11,313,000 um2) and core, and the stack is centred between
# the columns as before. Every pin is then copied from release 1.1's routed
# top, whose outline the stage also compares.
set die_area_max 11400000.0

# Core reset synchronizer
#
# Its bypass mux takes test_mode, which the constraints hold in both modes,
# so no timing repair buffers that net, and from the east column it would
# cross the whole stack unbuffered. The synchronizer and its mux are held
# in the middle of the west column with every other test_mode load, and
# its timed reset crosses to the east column instead. The region is sized
# as the partition's controller region.
set reset_sync_registers {u_reset_sync.*}
set region_density 0.4
set region_aspect 3.0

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

# Held ports
#
# The constraints hold test_mode in both modes, so placement repair leaves
# its net alone, and it runs from its south pin past all four partitions.
# The held-port stage of release 1.4 buffers it after placement repair.
set held_port_trees {test_mode}

# ECO on the routed level, as release 1.4's
set eco_case_ports {test_mode scan_en}
set eco_port_buffer sg13g2_buf_4
set eco_port_load_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_antennanp}
