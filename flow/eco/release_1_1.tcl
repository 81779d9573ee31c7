# Release 1.1 on the released routed top: ABORT_COUNT and the new ID
#
# The register file gets a 16-bit count of aborted tiles at address 7, and
# the ID's release field moves from 1 to 2. Address 7 read 0 before, so the
# read data register's released input logic stays, and each of bits 15:0
# gets the count ORed in behind a decode of address 7. ID bit 0 loses the
# decode of address 0 and ID bit 1 gains it. No released cell is removed.

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/report.tcl
source $flow_dir/eco/procs.tcl
set_thread_count $layout_thread_count

set ::clock_tree_built 1
read_timing_views $repair_corners
read_db $::env(FLOW_ECO_START)
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $clock_layers

set flop_master sg13g2_sdfrbpq_1
set count_width 16

global_route -start_incremental
set removed_fill [remove_fill $fill_cells]

# Released signals
set event [net_of [find_inst {u_sequencer.framing_error_event$_DFF_PP0_}] Q]
for {set bit 0} {$bit < 7} {incr bit} {
  set needed [expr {$bit < 3 ? 2 : 1}]
  set address($bit) [with_room [find_net "u_ring_node.core_address\\\[$bit\\\]"] $needed address_$bit]
}
for {set bit 0} {$bit < $count_width} {incr bit} {
  set read_flop($bit) [find_inst "u_regs.ring_read_data\\\[$bit\\\]\$_DFF_P_"]
  set read_value($bit) [net_of $read_flop($bit) D]
}

# Address decode
# Each select drives at most eight read bits, within the kit's fanout limit.
set high_zero [eco_net address_high_zero]
set cell [eco_cell address_high_zero sg13g2_nor4_1]
attach $cell A $address(3)
attach $cell B $address(4)
attach $cell C $address(5)
attach $cell D $address(6)
attach $cell Y $high_zero

set low_ones [eco_net address_low_ones]
set cell [eco_cell address_low_ones sg13g2_and3_1]
attach $cell A $address(0)
attach $cell B $address(1)
attach $cell C $address(2)
attach $cell X $low_ones

set low_zeros [eco_net address_low_zeros]
set cell [eco_cell address_low_zeros sg13g2_nor3_1]
attach $cell A $address(0)
attach $cell B $address(1)
attach $cell C $address(2)
attach $cell Y $low_zeros

foreach half {0 1} {
  set select_count($half) [eco_net select_abort_count_$half]
  set cell [eco_cell select_abort_count_$half sg13g2_and2_1]
  attach $cell A $high_zero
  attach $cell B $low_ones
  attach $cell X $select_count($half)
}

set select_id [eco_net select_id]
set cell [eco_cell select_id sg13g2_and2_1]
attach $cell A $high_zero
attach $cell B $low_zeros
attach $cell X $select_id

set select_id_n [eco_net select_id_n]
set cell [eco_cell select_id_n sg13g2_nand2_1]
attach $cell A $high_zero
attach $cell B $low_zeros
attach $cell Y $select_id_n

# Counter
# Bit i toggles when the event is high and every lower bit is 1.
for {set bit 0} {$bit < $count_width} {incr bit} {
  set count_flop($bit) [eco_cell "abort_count_reg_$bit" $flop_master]
  set count($bit) [eco_net "abort_count_$bit"]
  set next($bit) [eco_net "abort_count_next_$bit"]
  attach $count_flop($bit) Q $count($bit)
  attach $count_flop($bit) D $next($bit)
}

set carry(0) $event
for {set bit 1} {$bit < $count_width} {incr bit} {
  set lower [expr {$bit - 1}]
  set carry($bit) [eco_net "abort_carry_$bit"]
  set cell [eco_cell "abort_carry_$bit" sg13g2_and2_1]
  attach $cell A $carry($lower)
  attach $cell B $count($lower)
  attach $cell X $carry($bit)
}

for {set bit 0} {$bit < $count_width} {incr bit} {
  set cell [eco_cell "abort_next_$bit" sg13g2_xor2_1]
  attach $cell A $count($bit)
  attach $cell B $carry($bit)
  attach $cell X $next($bit)
}

# Read data
# Bits 15:2 take the count at address 7. Bit 1 also goes high at address 0,
# and bit 0 goes low there, for the ID 0x445A0002.
for {set bit 0} {$bit < $count_width} {incr bit} {
  set new_value [eco_net "read_value_$bit"]
  detach $read_flop($bit) D
  attach $read_flop($bit) D $new_value
  set cell [eco_cell "read_value_$bit" sg13g2_a21o_1]
  attach $cell A1 $select_count([expr {$bit / 8}])
  attach $cell A2 $count($bit)
  attach $cell X $new_value
  switch $bit {
    0 {
      set kept [eco_net read_value_0_id]
      set id_cell [eco_cell read_value_0_id sg13g2_and2_1]
      attach $id_cell A $read_value(0)
      attach $id_cell B $select_id_n
      attach $id_cell X $kept
      attach $cell B1 $kept
    }
    1 {
      set raised [eco_net read_value_1_id]
      set id_cell [eco_cell read_value_1_id sg13g2_or2_1]
      attach $id_cell A $read_value(1)
      attach $id_cell B $select_id
      attach $id_cell X $raised
      attach $cell B1 $raised
    }
    default {
      attach $cell B1 $read_value($bit)
    }
  }
}

# Places, then clock, reset and scan enable
#
# The counter's flops take the core clock from leaf nets of the released
# tree, and the core reset and the scan enable from released buffered
# nets of the register file, each the nearest with a load to spare.
estimate_places 6

# Only nets that clock scan flops alone are taken. A leaf-named net that
# also drives a clock gate or more clock buffers sits higher in the tree,
# which gives it an earlier edge, so a flop hung there would clock early.
set clock_leaves {}
foreach net [[block] getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} {
    continue
  }
  set flops_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_sdfr* [[[$iterm getInst] getMaster] getName]]} {
      set flops_only 0
    }
  }
  if {$flops_only} {
    lappend clock_leaves $net
  }
}
set reset_nets [nets_on_pins {u_regs.*_count*} RESET_B]
set scan_enable_nets [nets_on_pins {u_regs.*} SCE]

set count_flops {}
for {set bit 0} {$bit < $count_width} {incr bit} {
  set flop $count_flop($bit)
  lappend count_flops $flop
  set clock_net [hang_on_nearest $flop CLK $clock_leaves]
  set reset_net [hang_on_nearest $flop RESET_B $reset_nets]
  set enable_net [hang_on_nearest $flop SCE $scan_enable_nets]
  puts "eco: [$flop getName] CLK [$clock_net getName] RESET_B [$reset_net getName] SCE [$enable_net getName]"
}

legalize_new_cells
check_placement -verbose

# Scan
# The count joins the clk chain of the nearest released counter, ahead of
# that flop's scan input.
set nearest ""
set here [center_of $count_flop(0)]
foreach inst [[block] getInsts] {
  if {[string match {u_regs.tile_count*} [$inst getName]]} {
    set d [distance $here [center_of $inst]]
    if {$nearest eq "" || $d < $nearest_distance} {
      set nearest $inst
      set nearest_distance $d
    }
  }
}
set order [splice_scan $count_flops $nearest]
puts "eco: scan order [join $order { }] before [$nearest getName]"

# Repair of what changed
# Only paths through new cells are judged, at placement, and a repair may
# add or size only new cells. Repair cells get the ECO prefix from the
# rename below.
estimate_parasitics -placement
set setup_changed [worst_changed_slack max]
set hold_changed [worst_changed_slack min]
puts [format "eco: changed paths at placement, setup %.3f hold %.3f" $setup_changed $hold_changed]
if {$setup_changed < $setup_margin || $hold_changed < $hold_margin} {
  set repaired [repair_changed $setup_margin $hold_margin]
  foreach inst $eco_cells {
    if {![string match $eco_prefix* [$inst getName]]} {
      $inst rename $eco_prefix[$inst getName]
    }
  }
  legalize_new_cells
  puts "eco: repair added $repaired cells"
}

# Fill and supplies
set dropped_fill [restore_fill $removed_fill $fill_cells]
global_connect
check_placement -verbose

# Routing
set touched [unroute_touched]
puts "eco: [llength $eco_cells] cells added, $touched released nets touched"
global_route -end_incremental -verbose
save_stage eco_placed

detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1
with_output_to_variable text {detailed_route -check_only -output_drc $out_dir/eco_route_drc.rpt}
puts $text
if {![regexp {Number of violations = (\d+)} $text -> drc_count]} {
  error "the router's check printed no violation count"
}
set antenna_violations [check_antennas -report_file $out_dir/eco_antenna.rpt]
save_stage routed

# Reports
# The stage stops if a path through the new cells misses on the routes.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_changed [worst_changed_slack max]
set hold_changed [worst_changed_slack min]
puts [format "eco: changed paths routed, setup %.3f hold %.3f" $setup_changed $hold_changed]
report_stage_paths eco
record_stage eco [dict create drc $drc_count antenna $antenna_violations]
if {$setup_changed < 0 || $hold_changed < 0 || $drc_count > 0 || $antenna_violations > 0} {
  error "eco: the change misses on the routed layout"
}
