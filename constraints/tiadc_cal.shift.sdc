source /opt/signoff/sdc.tcl

# test clock
# the tester drives every clock pin from one source during shift, so one clock covers all six ports
create_clock -name test_clk -period 50.0 [get_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}]
set_clock_uncertainty -setup 0.25 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# scan shift
# shift mode: scan enable on, and every reset synchronizer bypassed so that the tester owns the resets
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# every port, a fifth of the shift period
set inputs [get_ports {core_rst_n lane*_rst_n lane*_data* lane*_frame ring_rst_n ring_in_* bus_in* scan_in*}]
set test [at_mean_arrival test_clk]
set_input_delay {*}$test -max 10.0 $inputs
set_input_delay {*}$test -min 0.0 $inputs
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]

# lane capture data
# The capture flops' data pins capture nothing in this mode, because scan_en = 1 holds each scan flop's
# multiplexer on SCD, which the scan shift simulation exercises on every chain.
set_false_path -from [get_ports {lane*_data* lane*_frame}] -to [get_pins {g_lane*u_lane.capture_word*/D}]
