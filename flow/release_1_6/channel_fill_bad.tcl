# A bad input for the channel's fill: the placed partition with 15,000 um2
# of cells from the overlap unit moved into the channel's middle

source $::env(FLOW_DIR)/common.tcl
read_db $::env(CHANNEL_DB)

set srams [insts_of_master $sram_master]
set x 0
set y 0
foreach sram $srams {
  set box [$sram getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {$x / [llength $srams]}]
set y [expr {$y / [llength $srams]}]

set moved 0.0
foreach inst [[block] getInsts] {
  if {$moved >= 15000.0} {
    break
  }
  if {![string match u_overlap* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  $inst setLocation $x $y
  set master [$inst getMaster]
  set moved [expr {$moved + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {$moved < 15000.0} {
  error "bad input: only [format %.0f $moved] um2 of the overlap unit's cells"
}
puts [format "bad input: %.0f um2 of the overlap unit's cells moved into the channel" $moved]

write_db $::env(CHANNEL_BAD_DB)
