# Final database, DEF, netlist and parasitics

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/report.tcl
set_thread_count $layout_thread_count

set ::clock_tree_built 1
load_stage routed $repair_corners
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Hand-off files, all written before extraction
save_stage final
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef

# Reports
report_stage_paths final
file delete $out_dir/final_clock.rpt
foreach corner $repair_corners {
  report_clock_skew -scenes $corner -digits 3 >> $out_dir/final_clock.rpt
}
record_stage final
