# A bad input for release 1.6's SRAM check: the partition's tree with each
# of the four clock pins behind a delay cell on one macro of its own, and
# both BIST enables of the first macro behind a chain long enough to pass
# a period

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

set srams [insts_of_master $sram_master]
if {[llength $srams] != 4} {
  error "bad input: [llength $srams] instances of $sram_master, not 4"
}
foreach sram $srams pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
  delay_pin $sram $pin_name 1
}
delay_pin [lindex $srams 0] A_BIST_EN 20
delay_pin [lindex $srams 0] B_BIST_EN 20

write_db $::env(SRAM_CHECK_BAD_DB)
