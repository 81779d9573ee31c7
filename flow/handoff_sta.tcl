# Timing of the top from the hand-off folder alone, slow and fast corners

set handoff $::env(HANDOFF_DIR)
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners {slow fast}
set cell_libs [dict create \
  slow $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $cell_libs $corner]
  read_liberty -corner $corner $handoff/drz_band_$corner.lib
}
read_verilog $handoff/drz_top.v
link_design drz_top
foreach corner $corners {
  read_spef -corner $corner $handoff/drz_top_$corner.spef
}
read_sdc $handoff/drz_top_$::env(HANDOFF_MODE).sdc

# Worst slack of every check, at each corner
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no $check path at $corner"
    }
    set worst [lindex $ends 0]
    puts [format "HANDOFF STA %s %s %s %.4f %s" $::env(HANDOFF_MODE) $corner $check \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}
puts "HANDOFF STA done"
