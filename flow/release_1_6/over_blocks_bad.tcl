# A bad input for the top's check after legalization: the global placement
# with one register fixed in the middle of u_band1, where the legalizer
# must leave it

source $::env(FLOW_DIR)/common.tcl
read_db $::env(OVER_BLOCKS_DB)

set partition [[block] findInst u_band1]
if {$partition eq "NULL"} {
  error "bad input: no u_band1"
}
set register ""
foreach inst [[block] getInsts] {
  if {[string match {u_regs.*$_DFF*} [$inst getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "bad input: no register of u_regs"
}
set box [$partition getBBox]
$register setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
$register setPlacementStatus FIRM
puts "bad input: [$register getName] fixed over u_band1"

write_db $::env(OVER_BLOCKS_BAD_DB)
