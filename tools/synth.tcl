# Synthesis of one level for one kit, run from the project root:
#   gatesyn tools/synth.tcl ihp|sky130 drz_band|drz_top NETLIST REPORT_DIR [IHP_MACRO]

lassign $argv kit top netlist out macro
set pdk $::env(PDK_ROOT)

# Kit views
switch $kit {
  ihp {
    set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
    set sram $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    # The 64-row derivative names its 1024 x 32 bank macro
    if {$macro eq ""} {
      set macro RM_IHPSG13_2P_512x32_c2_bm_bist
    }
    set libs [list $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/${macro}_slow_1p08V_125C.lib]
    set lefs [list $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef $sram/lef/$macro.lef]
    set sdc constraints/${top}_func.sdc
    set clock_gate sg13g2_slgcp_1
    set tie_high {sg13g2_tiehi L_HI}
    set tie_low {sg13g2_tielo L_LO}
    # Scan flops, latches, delay cells and tri-states are left to later
    # steps or unused, so mapping may not pick them. The clock gate is only
    # instantiated.
    set dont_use {
      sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
      sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    }
  }
  sky130 {
    set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
    set sram $pdk/sky130A/libs.ref/sky130_sram_macros
    set macro sky130_sram_2kbyte_1rw1r_32x512_8
    # The memory has a typical view only, which the SDC derates.
    set libs [list $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $sram/lib/${macro}_TT_1p8V_25C.lib]
    set lefs [list $cells/techlef/sky130_fd_sc_hd__nom.tlef $cells/lef/sky130_fd_sc_hd.lef $sram/lef/$macro.lef]
    set sdc constraints/sky130/$top.sdc
    set clock_gate sky130_fd_sc_hd__sdlclkp_1
    set tie_high {sky130_fd_sc_hd__conb_1 HI}
    set tie_low {sky130_fd_sc_hd__conb_1 LO}
    set dont_use {
      sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl*
      sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_*
      sky130_fd_sc_hd__macro_sparecell sky130_fd_sc_hd__diode_2
    }
  }
  default {
    error "unknown kit $kit"
  }
}

# Sources: package first, then the design units, then the kit's wrappers
set sources [list rtl/drz_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/drz_pkg.sv"} {
    lappend sources $file
  }
}
lappend sources {*}[lsort [glob rtl/$kit/*.sv]]

# Libraries
set_thread_count 4
read_liberty -dont_use $dont_use {*}$libs
read_lef {*}$lefs

# Design
# The top is built around the partition, which is hardened on its own.
if {$top eq "drz_top"} {
  read_rtl -top $top -blackbox drz_band {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

switch $top {
  drz_band { set_reset_inputs rst_n }
  drz_top { set_reset_inputs {rst_n rst_ring_n} }
}

# Registers stay as written, so that sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $tie_high -low $tie_low

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# The clock gates are instantiated in drz_clock_gate and must stay even
# where their enable is constant.
set gates [get_cells -hierarchical -filter "ref_name == $clock_gate"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
file mkdir $out
synthesize -stages $out/stages
write_netlist $netlist
write_register_record $out/$top.registers.tsv

# Reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 10 > $out/paths.txt
write_reference -findings $out/$top.ref.findings $out/$top.ref.v

# Counts for the run table
# Partitions have no area here, and memories are counted apart from the cells.
set total 0
set logic 0
set area 0.0
set macros 0
set macro_area 0.0
set blocks 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    incr blocks
  } elseif {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
  } else {
    incr total
    set area [expr {$area + $cell_area}]
    if {![get_property $cell is_buffer] && ![string match *tie* $name] && ![string match *conb* $name]} {
      incr logic
    }
  }
}
set summary [open $out/summary.txt w]
puts $summary "top $top"
puts $summary "kit $kit"
puts $summary "cells $total"
puts $summary "logic_cells $logic"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "macros $macros"
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary "blocks $blocks"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops 0
  foreach register [all_registers -clock $name -cells] {
    if {![get_property $register is_macro]} {
      incr flops
    }
  }
  puts $summary "flops_$name $flops"
}
# Slack with ideal clocks and fan-out wires. The FLOW-040 line of the log
# gives the layout estimate.
puts $summary [format "ideal_worst_slack_ns %.3f" [worst_slack -max]]
close $summary
