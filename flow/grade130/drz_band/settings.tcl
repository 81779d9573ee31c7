# drz_band layout settings, 130 MHz speed grade: the release's, with these changes

source flow/drz_band/settings.tcl

# Timing repair
#
# The read-modify-write and divider stages have under 0.1 ns at 7.692 ns on
# the released cells, and the sign-off's slack has moved by 0.1 ns between
# nearly equal layouts, so setup is repaired to 0.15 ns.
set setup_margin 0.15
