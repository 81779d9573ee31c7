# A bad input for the SRAM check: one SRAM's clock leaf buffer weakened and
# moved away, and one of its read-data registers moved away from its pin

source $::env(FLOW_DIR)/common.tcl
read_timing_views [list $timing_corner]
read_db $::env(SRAM_CHECK_DB)

set sram [lindex [insts_of_master $sram_master] 0]
set clock_driver [[[$sram findITerm B_CLK] getNet] getFirstOutput]
set buffer [$clock_driver getInst]
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 300 * [[block] getDbUnitsPerMicron]}] $y
puts "bad input: [$buffer getName] is a sg13g2_buf_1, 300 um from its place"

foreach load [[[$sram findITerm B_DOUT\[0\]] getNet] getITerms] {
  if {[$load isInputSignal]} {
    set register [$load getInst]
    lassign [$register getLocation] x y
    $register setLocation [expr {$x + 400 * [[block] getDbUnitsPerMicron]}] $y
    puts "bad input: [$register getName] is 400 um from [$sram getName]/B_DOUT\[0\]"
  }
}

write_db $::env(SRAM_CHECK_BAD_DB)
