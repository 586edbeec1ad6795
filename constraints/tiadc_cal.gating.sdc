# synthesis of the clock-gated 640 MS/s grade (releases 1.4 and 1.7) only, read after the functional constraints
# Every register's clear passes the test-mode reset bypass, and synthesis infers a clock gate only where that
# clear is timed. The reset ports and test_mode are therefore timed here as inputs of their own clocks, in place
# of the crossing bound. Layout and sign-off keep the functional constraints as they are.

set resets [get_ports {core_rst_n lane*_rst_n ring_rst_n}]
unset_path_exceptions -from $resets

set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n test_mode}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay 0.0 -clock lane${lane}_clk [get_ports lane${lane}_rst_n]
}
