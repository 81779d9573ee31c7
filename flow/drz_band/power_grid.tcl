# drz_band power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 pins

source $::env(FLOW_DIR)/common.tcl
load_stage scan [list $timing_corner]

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $top_strap_layer]

# SRAM grid: Metal5 straps across the Metal4 supply pins of each SRAM
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE \
  -grid_over_boundary -halo $sram_grid_halo
add_pdn_stripe -grid sram_grid -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $sram_strap_layer $top_strap_layer]

pdngen

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

save_stage power_grid
