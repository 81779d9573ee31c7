# Placement of the ECO'd top as a DEF without wires, for the floorplan check

source $::env(FLOW_DIR)/common.tcl

read_db $out_dir/final.odb
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $out_dir/placed.def
