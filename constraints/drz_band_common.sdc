# drz_band constraints common to both modes (set clk_period and scan_share first)
#
# Port budgets. Every in_* pin is driven by a register of the top that sits
# beside our west edge, and every out_* pin is captured by a top register
# beside our east edge, across a channel of at most 30 um. The top's part of
# such a path is one clock-to-output, a port buffer, the channel and its own
# clock skew against our registers, about 1 ns at the slow corner (0.4 ns,
# 0.2 ns for buffer and wire, 0.3 ns of skew). Our part is the wire between
# the pin and a register that may sit a few hundred um inside the edge, plus
# one setup or clock-to-output, also about 1 ns. We give the top 40% of the
# period on both sides and keep 60%, because our registers need not sit at
# the pin while the top's do. In func that is 3.48 ns outside and 5.22 ns
# inside, so each side keeps over 2 ns of slack after uncertainty and
# derates. The minimum delays are 0, so each side fixes its own hold.
#
# The scan pins of a partition run straight to the top's south pins, up to
# 3.4 mm away. In shift mode they get 20% of the 40 ns period outside, which
# covers the top's 10% at its pins and about 3 ns of wire, and leaves 24 ns to
# the chain's first and last links inside. In func mode they are timed like
# the other pins, at 40%.

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival at our registers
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
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset
# rst_n is asserted asynchronously and released through drz_reset_sync (or
# bypassed in test_mode), so no clock edge times it. We bound its delay to the
# reset pins to one period and drop the hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Same reason: no hold relation exists on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
