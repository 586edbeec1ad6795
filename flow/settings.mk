# synthesis
# The 533 MS/s netlist is built at high effort, which keeps the smaller of two netlists that meet the clock, so that
# it places within the utilization band in the outline frozen at RTL freeze.
SYNTH_EFFORT = high

# floorplan
# the core frozen with the RTL: 3:2, sized for 52% utilization at freeze
CORE_WIDTH = 1797.12
CORE_HEIGHT = 1198.26
CORE_MARGIN_SITES = 42
CORE_MARGIN_ROWS = 6

# memories and the bus column
MACRO_CHANNEL = 40
BUS_COLUMN_WIDTH = 100
BUS_STAGE_HEIGHT = 160
MACRO_HALO_X = 2.0
MACRO_HALO_Y = 3.0

# routing layers for signals
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# placement
PLACE_DENSITY = 0.62

# scan
SCAN_CHAINS = 8

# clock trees
# each lane's capture branch is a head inverter, a wire of least length on Metal3 and Metal4, and two
# inverter leaves; the lengths come from the lane report of this placement and must be set again when the
# placement changes
CAPTURE_CELLS = sg13g2_inv_16 sg13g2_inv_16
CAPTURE_WIRE = 2800 2800 3000 2700
CAPTURE_LAYERS = Metal3-Metal4
CAPTURE_SPREAD = 250
CTS_CLUSTER_SIZE = 8
CTS_MAX_SKEW = 0.3
# the leaves' slew aim at the slow corner, which leaves the sign-off's 150 ps at the typical corner a margin; the
# libraries' own pace of 84 ps took most leaves to sg13g2_buf_8 and 2 mW more clock power (run R16)
CTS_MAX_SLEW = 0.12
CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
SETUP_MARGIN = 0.05
HOLD_MARGIN = 0.1

# routing
ROUTE_ADJUST_METAL2 = 0.65
ROUTE_ADJUST_METAL3 = 0.5
ROUTE_ADJUST_UPPER = 0.15
ANTENNA_MARGIN = 10

# extraction, with the sign-off's rules and its capacitance factors at the slow and fast corners
EXTRACT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
EXTRACT_CAP_SCALE = 1.12 0.88

# last repair on extracted wires
ECO_HOLD_MARGIN = 0.05

SETTINGS = SYNTH_EFFORT CORE_WIDTH CORE_HEIGHT CORE_MARGIN_SITES CORE_MARGIN_ROWS MACRO_CHANNEL BUS_COLUMN_WIDTH \
  BUS_STAGE_HEIGHT MACRO_HALO_X MACRO_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SCAN_CHAINS CAPTURE_CELLS CAPTURE_WIRE \
  CAPTURE_LAYERS CAPTURE_SPREAD CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_MAX_SLEW CTS_BUFFERS SETUP_MARGIN HOLD_MARGIN \
  ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER ANTENNA_MARGIN EXTRACT_RULES EXTRACT_CAP_SCALE \
  ECO_HOLD_MARGIN
