# release 1.6: the routed and trimmed layout of build/ with spare cells, so that a later fix changes only the metal
# layers
ROUTED_BUILD := build
ROUTED_FINAL := 14_trim
SPARES_STAGE := 16_spares

# clusters on a grid of this pitch (um) in each half of the core, a tile holding at least this many cells, and one
# more in each half for a unit with at least this many control registers there
SPARE_PITCH ?= 425
SPARE_TILE_CELLS ?= 200
SPARE_UNIT_REGISTERS ?= 8

# the cells of a cluster, master and count, and its flop, whose clock goes on the last level of the core clock tree
SPARE_CLUSTER ?= sg13g2_inv_1:3 sg13g2_inv_2:1 sg13g2_nand2_1:3 sg13g2_nand2_2:1 sg13g2_nor2_1:3 sg13g2_nor2_2:1 \
  sg13g2_a21oi_1:2 sg13g2_a21oi_2:1 sg13g2_o21ai_1:3 sg13g2_a22oi_1:1 sg13g2_xnor2_1:1 sg13g2_mux2_1:1 \
  sg13g2_buf_2:1 sg13g2_buf_8:1
SPARE_FLOP ?= sg13g2_sdfrbpq_1

# the half width (um) of the first search for a spare's free place, and the fanout limit of a clock net that takes a
# spare flop
SPARE_WINDOW ?= 40
SPARE_MAX_FANOUT ?= 8

# new wires kept off the lane nets
ECO_LANE_KEEPOUT ?= 0.5
ECO_LANE_KEEPOUT_LAYERS ?= Metal2 Metal3 Metal4
ECO_LANE_KEEPOUT_ADJACENT ?= 0

SETTINGS += SPARE_PITCH SPARE_TILE_CELLS SPARE_UNIT_REGISTERS SPARE_CLUSTER SPARE_FLOP SPARE_WINDOW SPARE_MAX_FANOUT \
  ECO_LANE_KEEPOUT ECO_LANE_KEEPOUT_LAYERS ECO_LANE_KEEPOUT_ADJACENT

FINAL := $(SPARES_STAGE)
FINAL_GDS = $(BUILD)/tiadc_cal_spares.gds
SIGNOFF_CONFIG = signoff/tiadc_cal_spares.toml
SIGNOFF_OUT = build/signoff/tiadc_cal_spares
CHECK_STAGE := $(SPARES_STAGE)

# the routed layout's floorplan, pins and scan chains stand, with their placement check and chain record
FLOORPLAN_CHECKED := $(ROUTED_BUILD)/8_detail.floorplan.checked $(BUILD)/$(SPARES_STAGE).spares.checked
SCAN_RECORD := $(ROUTED_BUILD)/scan_chains.txt

$(ROUTED_BUILD)/8_detail.floorplan.checked: FORCE
	$(MAKE) RELEASE= BUILD=$(ROUTED_BUILD) $@

# the equivalence checker proves the synthesized netlist equal to the RTL, and the sign-off's equivalence of the
# final netlist with it stands for the rest
EQUIV_NETLIST := $(BUILD)/synth.v

# The sign-off and the own checks read the synthesized netlist of this build folder, which must be the routed
# layout's.
gds: $(BUILD)/synth.checked

$(BUILD)/synth.checked: $(BUILD)/synth.v $(ROUTED_BUILD)/synth.v
	cmp $^
	touch $@

# the spares on the routed layout: placed with every other cell locked, the clock nets of the spare flops
# routed first with every spare pin guarded, then the tie nets, each pass alone with every other wire held and spliced
# into the layout, and fill again
SPARES_COMMON = $(LAYOUT_COMMON) flow/spares.tcl flow/held_wires.tcl flow/place_changed.tcl flow/eco_load.tcl \
  flow/eco_route.tcl flow/eco_splice.py flow/eco_finish.tcl flow/supplies.tcl

$(BUILD)/$(SPARES_STAGE).stamp: $(ROUTED_BUILD)/$(ROUTED_FINAL).odb FORCE
	$(call stamp,$(SPARES_COMMON) $(ROUTED_BUILD)/$(ROUTED_FINAL).odb)

$(BUILD)/$(SPARES_STAGE).odb: $(BUILD)/$(SPARES_STAGE).stamp
	$(call run_layout,flow/spares.tcl,$(BUILD)/$(SPARES_STAGE).place.log,SPARES_FROM=../$(ROUTED_FINAL).odb \
	  SPARES_STAGE=$(SPARES_STAGE))
	grep -E '^spares: [0-9]+ (cells|nets)' $(BUILD)/$(SPARES_STAGE).place.log
	$(call run_layout,flow/eco_route.tcl,$(BUILD)/$(SPARES_STAGE).clocks.log,ECO_STAGE=$(SPARES_STAGE) \
	  ECO_ROUTE_NETS=$(BUILD)/$(SPARES_STAGE).clock_nets ECO_GUARD_PINS='spare_*' ECO_ROUTED=routed_clocks)
	grep -E '^eco:|Number of violations' $(BUILD)/$(SPARES_STAGE).clocks.log | tail -3
	flow/eco_splice.py $(BUILD)/$(SPARES_STAGE).placed.def $(BUILD)/$(SPARES_STAGE).routed_clocks.def \
	  $(BUILD)/$(SPARES_STAGE).clock_nets $(BUILD)/$(SPARES_STAGE).clocked.def
	$(call run_layout,flow/eco_route.tcl,$(BUILD)/$(SPARES_STAGE).route.log,ECO_STAGE=$(SPARES_STAGE) ECO_DEF=clocked)
	grep -E '^eco:|Number of violations' $(BUILD)/$(SPARES_STAGE).route.log | tail -3
	grep -vxF -f $(BUILD)/$(SPARES_STAGE).clock_nets $(BUILD)/$(SPARES_STAGE).rerouted > $(BUILD)/$(SPARES_STAGE).tie_nets
	flow/eco_splice.py $(BUILD)/$(SPARES_STAGE).clocked.def $(BUILD)/$(SPARES_STAGE).routed.def \
	  $(BUILD)/$(SPARES_STAGE).tie_nets $(BUILD)/$(SPARES_STAGE).spliced.def
	$(call run_layout,flow/eco_finish.tcl,$(BUILD)/$(SPARES_STAGE).log,ECO_STAGE=$(SPARES_STAGE))

$(BUILD)/$(SPARES_STAGE).def $(BUILD)/$(SPARES_STAGE).v: $(BUILD)/$(SPARES_STAGE).odb

# the spares' keep-outs, the access to their pins and their tie nets on the final layout
SPARES_CHECK = $(call run_layout,scripts/check_spares.tcl,$(BUILD)/$(SPARES_STAGE).spares.log,STAGE=$(SPARES_STAGE))

gds: $(BUILD)/$(SPARES_STAGE).spares.checked

$(BUILD)/$(SPARES_STAGE).spares.checked: $(BUILD)/$(SPARES_STAGE).odb scripts/check_spares.tcl
	$(SPARES_CHECK)
	grep -E '^(spares|faults):' $(BUILD)/$(SPARES_STAGE).spares.log
	touch $@

# the same check on the layout as it stands, and the sign-off's fault that moves a spare flop into the bus column
.PHONY: spares-check spares-fault-plant
spares-check:
	$(SPARES_CHECK)

spares-fault-plant:
	$(call run_layout,scripts/spares_fault.tcl,$(BUILD)/spares_fault.log,STAGE=$(SPARES_STAGE) \
	  SPARES_FAULT_DB=$(BUILD)/$(SPARES_STAGE).odb)

# the spare list for the integration notes, and the farthest register from a spare of each kind
gds: $(BUILD)/spares.csv

$(BUILD)/spares.csv: $(BUILD)/$(SPARES_STAGE).odb scripts/spare_list.py
	scripts/spare_list.py $(BUILD)/$(SPARES_STAGE).def --list $@ --report $(BUILD)/spares_reach.rpt
	cat $(BUILD)/spares_reach.rpt

# the spares in the whole core and in one cluster's window, for the run records
SPARES_PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACRO_MASTERS),$(KIT_LIB)/sg13g2_sram/lef/$(macro).lef)
SPARES_PICTURE_BOX_core = 0 0 1837.44 1243.62
SPARES_PICTURE_BOX_cluster = 320 290 380 350

gds: $(BUILD)/spares_core.png $(BUILD)/spares_cluster.png

$(BUILD)/spares_%.png: $(BUILD)/$(SPARES_STAGE).odb flow/picture_eco.py
	$(KLAYOUT) -zz -r flow/picture_eco.py -rd "lefs=$(SPARES_PICTURE_LEFS)" -rd def_file=$(BUILD)/$(SPARES_STAGE).def \
	  -rd removed= -rd new_prefix=spare_ -rd "box_um=$(SPARES_PICTURE_BOX_$*)" -rd width_px=1200 \
	  -rd out=$@ > $(BUILD)/spares_$*.log 2>&1 || { tail -20 $(BUILD)/spares_$*.log; exit 1; }
