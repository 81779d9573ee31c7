# Worst setup path of each memory self-test class at the slow corner, read
# as flow/path_classes.tcl reads a level (same PATHS_* variables, with
# PATHS_SRAM naming the bank macro)
#
# One line a class: PATHS class slack start end. A class that finds no
# path is an error.

set level $::env(PATHS_LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master $::env(PATHS_SRAM)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib

define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib
if {$level eq "top"} {
  read_liberty -corner slow $::env(PATHS_BLOCK)
}
read_db $::env(PATHS_DB)
set placed [expr {$::env(PATHS_SPEF) eq "placement"}]
if {!$placed} {
  read_spef $::env(PATHS_SPEF)
}

set ::clock_tree_built [expr {!$placed}]
read_sdc $::env(PATHS_SDC)
source $platform/setRC.tcl
if {$placed} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
}

proc sram_pins {args} {
  set srams [get_cells -filter "ref_name == $::sram_master" *]
  set pins {}
  foreach pattern $args {
    lappend pins {*}[get_pins -of_objects $srams -filter "name =~ $pattern"]
  }
  return $pins
}

proc register_pins {cell_pattern pin} {
  set cells [get_cells -filter "is_sequential == 1" $cell_pattern]
  return [get_pins -of_objects $cells -filter "name == $pin"]
}

proc partition_pins {pattern} {
  return [get_pins -of_objects [get_cells -filter "ref_name == drz_band" *] -filter "name =~ $pattern"]
}

# The comparison reads the banks' read-data registers, so its class starts
# there and ends at the controller's registers.
switch $level {
  band {
    set classes [list \
      bist_port_a      [list -to [sram_pins A_BIST_*]] \
      bist_port_b      [list -to [sram_pins B_BIST_*]] \
      mbist_compare    [list -from [register_pins {g_bank*u_bank_acc.read_data*} CLK] \
                             -to [register_pins {u_mbist*} D]] \
      mbist_registers  [list -to [register_pins {u_mbist*} D]] \
      mbist_ports      [list -through [get_ports {in_mbist* out_mbist*}]]]
  }
  top {
    set classes [list \
      mbist_start      [list -to [partition_pins in_mbist*]] \
      mbist_status     [list -from [partition_pins out_mbist*]] \
      mbist_registers  [list -to [register_pins {u_regs.mbist*} D]]]
  }
  default {
    error "PATHS_LEVEL is $level, not band or top"
  }
}

foreach {class selection} $classes {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selection]
  if {![llength $ends]} {
    error "no path in class $class"
  }
  set worst [lindex $ends 0]
  puts [format "PATHS %-16s %8.3f  %s -> %s" $class [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
puts "PATHS done"
