# ----------------------------------------------------------------------
# rlb_common.sdc   Margins, port electricals and crossings of every mode
# ----------------------------------------------------------------------
# Sourced by each mode's file after its clocks and case analysis.

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Port electricals
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------
# Both resets are asserted asynchronously and released through a
# synchronizer, so they arrive at time zero of no clock and get a bound
# of one clk period to every clear pin in place of a port budget, and no
# hold check.
set reset_ports [get_ports {rst_n presetn}]
set_input_delay 0.0 $reset_ports
set_max_delay 8.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------
# clk and pclk crossings
# ----------------------------------------------------------------------
# The two clocks are asynchronous. Every crossing goes through a
# synchronizer or a held request and acknowledge word, so its delay is
# bounded by one clk period and it has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
