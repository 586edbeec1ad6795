# benches of the delivered configurations, releases 1.6 and 1.7

# survivor S7 of the design review: core reset pulses shorter than a core cycle in functional mode, which a lane
# writer's reset synchronizer stuck out of reset turns into a late return of sample_valid; ports only, so it counts
# for coverage and mutants and stays out of the gate-level runs
[[extra_bench]]
top = "core_reset_pulse_tb"
files = ["tests/reset/core_reset_pulse_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+phases=0", "+phases=1", "+phases=2", "+phases=3"]

# frame errors at the ports, one lane's frame bit inverted on one word at a time: the flush must wait for every
# writer, or a wake that still shows the count from before the flush takes a stale zero, fails its search and misses
# the frame; ports only
[[extra_bench]]
top = "flush_tb"
files = ["tests/align/flush_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+phases=0", "+phases=1", "+phases=2", "+phases=3"]
