# Close-up of the register file after an ECO: cells only, new cells highlighted

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(PICTURE_BLOCK_LEF)
read_def $::env(PICTURE_DEF)

# The window is the new cells' extent with a margin
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set x0 ""
foreach inst [$block getInsts] {
  if {![string match $::env(PICTURE_PREFIX)* [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {$x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
if {$x0 eq ""} {
  error "no cell named $::env(PICTURE_PREFIX)*"
}
set margin [expr {30 * $microns}]
set area [list [expr {($x0 - $margin) / double($microns)}] [expr {($y0 - $margin) / double($microns)}] \
  [expr {($x1 + $margin) / double($microns)}] [expr {($y1 + $margin) / double($microns)}]]

proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pin Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name $::env(PICTURE_PREFIX)* -highlight 0
  save_image -area $::area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}

gui::show draw_picture false
