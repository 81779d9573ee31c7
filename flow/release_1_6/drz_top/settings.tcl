# drz_top_t64_1_6 layout settings: release 1.4's top, with these changes

source flow/release_1_4/drz_top/settings.tcl

set thread_count 6
set layout_thread_count 6

# Floorplan
#
# The top is a drop-in for release 1.4's: the partitions keep release
# 1.4's height, so the released floorplan gives the same die (3,997.9 x
# 3,999.2 um) and core. The stack is centred between the columns as
# before, and the wider partition narrows each column by half its growth.
# Every pin is then copied from release 1.4's routed top, whose outline
# the stage also compares.
set die_area_max 16800000.0

# Core reset synchronizer
#
# Its bypass mux takes test_mode, which the constraints hold in both modes,
# so placement repair leaves that net alone, and global placement chooses
# the synchronizer's column from the netlist. Release 1.5's region holds
# the synchronizer and its mux in the middle of the west column, beside the
# facing regions and with every other test_mode load, and its timed reset
# crosses to the east column instead.
set reset_sync_registers {u_reset_sync.*}
set region_density 0.4
set region_aspect 3.0

# Global placement
#
# Global placement's own timing repair buffers the nets that run past the
# stack (the resets, test_mode, scan_en, the stream input's broadcast nets
# and, here, the self-test's flags between the columns) and puts the
# buffers on their Steiner points, over the partitions and in the channels
# between them, where no rows are. At release 1.4's top the legalizer then
# moved them up to 1.6 mm. Here the buffers that it leaves over the stack
# are removed again once it ends, and placement repair buffers those nets
# from the columns. Without that repair in global placement the sequencer
# and the reset synchronizer were drawn over the stack, between their
# loads in both columns, and placement missed reset recovery by 9 ns. Any
# cell still over the stack then stops the stage, and so does any cell
# that overlaps it after placement repair's legalization.
set unbuffer_over_blocks 1
set cells_over_blocks_max 0

# Placement repair
#
# Repair adds a buffer to the group of the register whose net it splits,
# and the legalizer then pulls it into that register's facing region
# however far away repair put it (2 mm at release 1.4's top). Before each
# legalization the facing groups are cut back to their registers.
set groups_keep_registers_only 1
