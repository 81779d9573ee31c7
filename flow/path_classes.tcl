# Worst setup path of each class of path, at the slow corner, on a routed
# layout read with its own parasitics and any SDC
#
#   PATHS_LEVEL   band or top (which classes)
#   PATHS_DB      routed database (final.odb)
#   PATHS_SPEF    its slow-corner parasitics, or "placement" for a placed
#                 database with ideal clocks and estimated wires
#   PATHS_SDC     the constraints to time it with
#   PATHS_BLOCK   the partition's slow timing model (top only)
#   PATHS_SRAM    the kit's SRAM, if not the 512 x 32
#
# One line a class: PATHS class slack start end. A class that finds no
# path is an error, so a renamed cell cannot drop a class unseen.

set level $::env(PATHS_LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(PATHS_SRAM)]} {
  set sram_master $::env(PATHS_SRAM)
}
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

# The port budgets count from the registers' mean clock arrival, which the
# SDC reads from the built tree.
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

# Class name and the find_timing_paths arguments that select it
switch $level {
  band {
    set classes [list \
      sram_read_b      [list -from [sram_pins B_DOUT*]] \
      from_read_data   [list -from [register_pins {g_bank*u_bank_acc.read_data*} CLK]] \
      sram_port_a_in   [list -to [sram_pins A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN]] \
      sram_port_b_in   [list -to [sram_pins B_ADDR* B_MEN B_WEN B_REN]] \
      bank_registers   [list -to [register_pins {g_bank*u_bank_acc*} D]] \
      divider          [list -to [register_pins {g_bank*u_normalizer*} D]] \
      crossbar         [list -to [register_pins {u_crossbar*} D]] \
      overlap          [list -to [register_pins {u_overlap*} D]] \
      coordinates      [list -to [register_pins {u_coord_gen*} D]] \
      input_ports      [list -from [all_inputs]] \
      output_ports     [list -to [all_outputs]] \
      reset_recovery   [list -to [get_pins -hierarchical */RESET_B]] \
      any              {}]
  }
  top {
    proc partition_pins {pattern} {
      return [get_pins -of_objects [get_cells -filter "ref_name == drz_band" *] -filter "name =~ $pattern"]
    }
    set classes [list \
      west_pins        [list -from [get_ports s_axis_*]] \
      west_ready       [list -to [get_ports s_axis_tready]] \
      east_pins        [list -to [get_ports m_axis_*]] \
      into_partitions  [list -to [partition_pins in_*]] \
      from_partitions  [list -from [partition_pins out_*]] \
      partition_scan   [list -to [partition_pins scan_in*]] \
      sequencer        [list -to [register_pins {u_sequencer*} D]] \
      register_file    [list -to [register_pins {u_regs*} D]] \
      stream_in        [list -to [register_pins {u_stream_in*} D]] \
      reset_recovery   [list -to [get_pins -hierarchical */RESET_B]] \
      any              {}]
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
  set start [get_full_name [get_property $worst startpoint]]
  puts [format "PATHS %-16s %8.3f  %s -> %s" $class [get_property $worst slack] $start \
    [get_full_name [get_property $worst endpoint]]]

  # The SRAM read has no logic to repair, so what sets it is printed too:
  # the clock's slew at the SRAM, the load on its read data and how much
  # earlier than the SRAM the read-data register is clocked.
  if {$class eq "sram_read_b"} {
    set data_pin [get_pins $start]
    set sram [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -of_objects $sram -filter "name == B_CLK"]
    set register_clock [get_pins -of_objects [get_cells -of_objects [get_property $worst endpoint]] -filter "name == CLK"]
    set clock_slew [get_property $clock_pin slew_max]
    set load [expr {1000.0 * [get_property [get_nets -of_objects $data_pin] capacitance]}]
    set sram_arrival [get_property $clock_pin arrival_max]
    set register_arrival [get_property $register_clock arrival_max]
    puts [format "PATHS %-16s clock slew %.3f ns at B_CLK, %.1f fF on the read data, register clocked %.3f ns after the SRAM" \
      sram_read_b $clock_slew $load [expr {$register_arrival - $sram_arrival}]]
  }
}
puts "PATHS done"
