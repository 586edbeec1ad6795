# release 1.7: the 640 MS/s grade, with clock gates inferred by synthesis, in the grade's outline, pins,
# memories, grid and scan architecture
include flow/grade640.mk

# synthesis
# the grade's netlist places within the utilization band at medium effort
SYNTH_EFFORT = medium

# Registers with a hold condition get the kit's scan gate where 8 to 64 bits share an enable, and synthesis splits a
# set to at most 8 registers a gate, the fanout limit of the kit's clock nets. Not gated: the lane clock
# domains (the FIFO entries already have a wrapper gate each, the write counts load in every lane cycle), every
# synchronizer and reset stage, and the passing bus, which has no hold condition. Registers behind a wrapper gate
# get none either.
CLOCK_GATING = 1
CLOCK_GATING_SDC = constraints/tiadc_cal.gating.sdc
CLOCK_GATING_MIN_BITS = 8
CLOCK_GATING_MAX_BITS = 64
CLOCK_GATING_EXCEPT = g_lane* *_sync.* *reset.stage* *u_core_alive.* u_bus.*
SYNTH_SDC += $(CLOCK_GATING_SDC)

SETTINGS += CLOCK_GATING CLOCK_GATING_SDC CLOCK_GATING_MIN_BITS CLOCK_GATING_MAX_BITS CLOCK_GATING_EXCEPT
EARLY_CONFIG = signoff/tiadc_cal_640_lp.toml

# the grade's own capture wires, lane 0 first, set from the lane reports of its routed layout (run R16)
CAPTURE_WIRE = 3340 3550 2670 2640

# cells sized down on the routed layout before the lane trim and the fill, where every corner keeps this much setup
SIZE_SETUP_MARGIN = 0.15
TRIM_START = 13_size
SETTINGS += SIZE_SETUP_MARGIN

# the final layout is the release's own lane trim of the routed one, with fill
FINAL_GDS = $(BUILD)/tiadc_cal_640_lp.gds
TRIM_CONFIG = signoff/tiadc_cal_640_lp.toml
TRIM_ROUND1_EDITS = eco/grade640_lp_trim_round1.edits
SIGNOFF_CONFIG = signoff/tiadc_cal_640_lp.toml
SIGNOFF_OUT = build/signoff/tiadc_cal_640_lp

# the utilization band holds for this netlist, so a miss fails the check
FLOORPLAN_LISTED =

# after the whole sign-off: the clock-gating checks of every gate, the power by unit, clock and cause, and the
# gates' enable duty on the workload
SIGNOFF_EXTRA = gate-checks power-breakdown gate-duty

# The reset X check and the scan shift simulation run on the final netlist, whose gate latches must be known after
# reset and open in shift behind the clock trees and hold buffers.
CHECK_STAGE = 14_trim
