source /opt/signoff/sdc.tcl

# grade
# The core and lane period, the passing bus's budget and the crossing bound are set by the grade's sign-off mode
# and build, and default to the 533 MS/s grade's.
set period [expr {[info exists ::env(PERIOD_NS)] ? $::env(PERIOD_NS) : 7.5}]
set bus_budget [expr {[info exists ::env(BUS_NS)] ? $::env(BUS_NS) : 3.75}]
set crossing_bound [expr {[info exists ::env(CROSSING_NS)] ? $::env(CROSSING_NS) : 7.5}]

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane clocks
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period $period [get_ports lane${lane}_clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks lane*_clk]
set_clock_uncertainty -hold 0.05 [get_clocks lane*_clk]

# ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# scan held off
# functional mode: no shift, and every reset passes its synchronizer
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# lane inputs, against each lane clock at its pin
# valid from 1.2 ns before to 1.2 ns after each edge at the pins
foreach lane {0 1 2 3} {
  set inputs [get_ports [list lane${lane}_data* lane${lane}_frame]]
  set_input_delay -clock lane${lane}_clk -max [expr {$period - 1.2}] $inputs
  set_input_delay -clock lane${lane}_clk -min 1.2 $inputs
}

# passing bus
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max $bus_budget [get_ports bus_in*]
set_input_delay {*}$core -min 0.0 [get_ports bus_in*]
set_output_delay {*}$core -max $bus_budget [get_ports bus_out*]
set_output_delay {*}$core -min 0.0 [get_ports bus_out*]

# dither code
set_output_delay {*}$core -max 3.0 [get_ports dither_code*]
set_output_delay {*}$core -min 0.0 [get_ports dither_code*]

# sample stream
set_output_delay {*}$core -max 3.4 [get_ports {sample_data* sample_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {sample_data* sample_valid}]

# scan ports
# the scan ports carry nothing in this mode, so they get half a core cycle and leave no endpoint open
set_input_delay {*}$core -max [expr {$period / 2}] [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {$period / 2}] [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# lane and core crossings
# the lane FIFO pointers and resets cross through two-flop synchronizers, so only the wire between the clocks is bounded
foreach lane {0 1 2 3} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}

# ring and core crossings
# the register handshake holds its address and data until the acknowledge returns, so only the wire is bounded
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# asynchronous resets
# each reset is asserted at any time and released through its own synchronizer, so only the wire is bounded
set resets [get_ports {core_rst_n lane*_rst_n ring_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
