# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name test_clk -period 5.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.15 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk test_clk}]
# clk and test_clk are asynchronous. No register of either feeds one of the other (the test-clock domain is the shift
# sequencer alone), so no crossing needs a bound here.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# RESETS
# Both reset pins are asynchronous to every clock. Their paths to reset pins are bounded to about one core period
# instead of being timed against an edge, and hold is cut, because rst_n is released through its synchronizer in
# operation and both pins are released with the clocks stopped in test.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock test_clk [get_ports test_rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n test_rst_n}]
set_false_path -hold -from [get_ports {rst_n test_rst_n}]
