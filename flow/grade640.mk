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

# placement estimate
# the memory clock pins modelled ahead of the registers' by this much in one of the endpoint class reports
MEMORY_CLOCK_ADVANCE_NS ?= 0.3

SETTINGS += PERIOD_NS BUS_NS CROSSING_NS FLOW_LIBRARIES READ_REGISTERS_AT_PINS RESET_TREE_MIN
EARLY_CONFIG = signoff/tiadc_cal_640.toml

# synthesis and every check of the grade read the patched copy of the RTL
RTL := $(GRADE_RTL)
