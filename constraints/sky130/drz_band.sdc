# drz_band on sky130, the synthesized reference at the shipping 80 MHz
set clk_period 12.5

# Scan is idle in functional operation, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use outside test.
set_case_analysis 0 [get_ports test_mode]

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory has a typical view only, so it gets 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival, split as on IHP
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_share 0.4

# Stream and drain inputs
set_input_delay {*}$outside -max [expr {$port_share * $clk_period}] [get_ports in_*]
set_input_delay {*}$outside -min 0.0 [get_ports in_*]

# Pixel, hole and overflow outputs
set_output_delay {*}$outside -max [expr {$port_share * $clk_period}] [get_ports out_*]
set_output_delay {*}$outside -min 0.0 [get_ports out_*]

# Scan chains
set_input_delay {*}$outside -max [expr {$port_share * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$port_share * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset
# rst_n is asserted asynchronously and released through drz_reset_sync, so
# no clock edge times it. Its delay to the reset pins is bounded instead.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Same reason: no hold relation exists on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
