# Picture of a routed level from its DEF, drawn offscreen

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
if {[info exists ::env(PICTURE_BLOCK_LEF)]} {
  read_lef $::env(PICTURE_BLOCK_LEF)
}
read_def $::env(PICTURE_DEF)

# Cells without fill, signal and clock wires, and the power straps only
# where asked for
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible $::env(PICTURE_POWER)
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Nets/Power" visible $::env(PICTURE_POWER)
  gui::set_display_controls "Nets/Ground" visible $::env(PICTURE_POWER)
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Pin Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}

gui::show draw_picture false
