# A bad input for release 1.6's SRAM check: the partition's tree with each
# of the four clock pins behind a delay cell on one macro of its own, both
# BIST enables of the first macro behind a chain long enough to pass a
# period, and both port A clock pins of the second macro behind one chain
# and a buffer, which makes its enables arrive before its own edge

source $::env(FLOW_DIR)/common.tcl
read_timing_views [list $timing_corner]
read_db $::env(SRAM_CHECK_DB)

set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

proc delay_pin {sram pin_name count} {
  set iterm [$sram findITerm $pin_name]
  set source [$iterm getNet]
  if {$source eq "NULL"} {
    error "bad input: [$sram getName]/$pin_name has no net"
  }
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create [block] $::delay_master bad_${pin_name}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    set source [odb::dbNet_create [block] bad_${pin_name}_net_$index]
    [$inst findITerm X] connect $source
  }
  $iterm connect $source
  puts "bad input: [$sram getName]/$pin_name behind $count delay cells"
}

# Both clock pins of a port behind one chain, so they still see one edge
proc delay_port_clock {sram pin_names count} {
  set iterms [lmap pin_name $pin_names {$sram findITerm $pin_name}]
  set source [[lindex $iterms 0] getNet]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  foreach iterm $iterms {
    $iterm disconnect
  }
  for {set index 0} {$index <= $count} {incr index} {
    set master [expr {$index < $count ? $::delay_master : $::buffer_master}]
    set inst [odb::dbInst_create [block] $master bad_port_clock_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    set source [odb::dbNet_create [block] bad_port_clock_net_$index]
    [$inst findITerm X] connect $source
  }
  foreach iterm $iterms {
    $iterm connect $source
  }
  puts "bad input: [$sram getName]/[join $pin_names { and }] behind $count delay cells and a buffer"
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set srams [insts_of_master $sram_master]
if {[llength $srams] != 4} {
  error "bad input: [llength $srams] instances of $sram_master, not 4"
}
foreach sram $srams pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
  delay_pin $sram $pin_name 1
}
delay_pin [lindex $srams 0] A_BIST_EN 20
delay_pin [lindex $srams 0] B_BIST_EN 20
delay_port_clock [lindex $srams 1] {A_CLK A_BIST_CLK} 4

write_db $::env(SRAM_CHECK_BAD_DB)
