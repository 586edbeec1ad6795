# the 640 MS/s grade
# core and lane clocks at 6.25 ns, the passing bus at half a cycle each side, every crossing bounded by one period,
# and synthesis and layout on the libraries that the sign-off reads
PERIOD_NS = 6.25
BUS_NS = 3.125
CROSSING_NS = 6.25
FLOW_LIBRARIES = signoff

# placement
# every memory's read registers at its data pins, and a buffer tree for each reset of more than 64 pins
READ_REGISTERS_AT_PINS ?= 1
RESET_TREE_MIN ?= 64

# clock trees
# each memory's clock pin earlier than its registers' by half its own balance of input and read slack, up to this;
# core_clk's skew of 0.6 ns counts the memory clock pins, and its registers spread over about 0.3 ns
MEMORY_CLOCK_EARLY_MAX_NS ?= 0.3

# the grade's own capture wires, lane 0 first, from the lane reports of its routed layouts (run R11)
CAPTURE_WIRE = 2890 2720 2790 2760

# placement estimate
# the memory clock pins modelled ahead of the registers' by this much in one of the endpoint class reports
MEMORY_CLOCK_ADVANCE_NS ?= 0.3

SETTINGS += PERIOD_NS BUS_NS CROSSING_NS FLOW_LIBRARIES READ_REGISTERS_AT_PINS RESET_TREE_MIN MEMORY_CLOCK_EARLY_MAX_NS
EARLY_CONFIG = signoff/tiadc_cal_640.toml

# the grade's final layout is its own lane trim of the routed one, with fill, signed off under its own name
FINAL_GDS = $(BUILD)/tiadc_cal_640.gds
TRIM_CONFIG = signoff/tiadc_cal_640.toml
TRIM_ROUND1_EDITS = eco/grade640_trim_round1.edits
SIGNOFF_CONFIG = signoff/tiadc_cal_640.toml
SIGNOFF_OUT = build/signoff/tiadc_cal_640

# the outline is release 1.1's, and the grade's larger netlist may miss its utilization band as a listed row
FLOORPLAN_LISTED = FLOORPLAN_PENDING_KEY=floorplan-640-utilization
