# Netlist with supply pins, for chip-level LVS

source $::env(FLOW_DIR)/common.tcl

read_db $out_dir/final.odb
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(HANDOFF_OUT)
