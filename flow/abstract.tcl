# Abstract and timing model of the routed partition, one corner a session

source $::env(FLOW_DIR)/common.tcl

# Each model is written in a session with its corner alone, because with
# several corners loaded every view takes the slow clock-to-output.
set corner $::env(FLOW_CORNER)
read_timing_views [list $corner]
read_db $out_dir/final.odb

# The model is written without the port drivers of the SDC, which would
# otherwise be counted into every arc of the model and again at the top.
set ::clock_tree_built 1
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The top times the scan chains through the model in shift mode, so the
# model keeps the scan paths.
unset_case_analysis [get_ports scan_en]

read_spef $out_dir/final_$corner.spef
write_timing_model -scene $corner -library_name ${design}_$corner $out_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
