# release 1.3: the aligner's fix as a functional ECO of release 1.1's final layout
# The patched RTL is synthesized with release 1.1's settings at 7.5 ns, and the fan-in cones of the registers whose
# next state differs are carried into release 1.1's trimmed layout.
RELEASE_1_1_BUILD := build
RELEASE_1_1_FINAL := 14_trim
ECO_STAGE := 15_align

# new cells start at the mean of their neighbours, and fill this far around them is taken out for legalization
ECO_WINDOW ?= 20
ECO_PLACE_ROUNDS ?= 20

# fanout limit of the kit's cells, the buffer that takes new loads off a kept net over it, and the setup margin of
# the new cells' sizing on estimated wires
ECO_MAX_FANOUT ?= 8
ECO_FANOUT_BUFFER ?= sg13g2_buf_4
ECO_SETUP_MARGIN ?= 1.2

# new wires kept this far from the lane nets' shapes on these of their layers, and on the given number of layers above
# and below them, and new cells kept out of the bands of the lane capture wires
ECO_LANE_KEEPOUT ?= 0.5
ECO_LANE_KEEPOUT_LAYERS ?= Metal2 Metal3 Metal4
ECO_LANE_KEEPOUT_ADJACENT ?= 0
ECO_LANE_BANDS ?= 1

SETTINGS += ECO_WINDOW ECO_PLACE_ROUNDS ECO_MAX_FANOUT ECO_FANOUT_BUFFER ECO_SETUP_MARGIN ECO_LANE_KEEPOUT \
  ECO_LANE_KEEPOUT_LAYERS ECO_LANE_KEEPOUT_ADJACENT ECO_LANE_BANDS

RTL := $(GRADE_RTL)
FINAL := $(ECO_STAGE)
FINAL_GDS = $(BUILD)/tiadc_cal_eco_align.gds
SIGNOFF_CONFIG = signoff/tiadc_cal_eco_align.toml
SIGNOFF_OUT = build/signoff/tiadc_cal_eco_align
RESET_XCHECK_RTL = --rtl-dir $(GRADE_RTL_DIR)
CHECK_STAGE := $(ECO_STAGE)

# the ECO keeps release 1.1's floorplan, pins and scan chains, whose placement check and chain record stand for it
FLOORPLAN_CHECKED := $(RELEASE_1_1_BUILD)/8_detail.floorplan.checked
SCAN_RECORD := $(RELEASE_1_1_BUILD)/scan_chains.txt

# release 1.1's placement check is made by release 1.1's rules, also when release 1.3's checks run first
$(FLOORPLAN_CHECKED): FORCE
	$(MAKE) RELEASE=1.1 BUILD=$(RELEASE_1_1_BUILD) $@

# The equivalence checker proves the synthesized netlist equal to the patched RTL. On the ECO's final netlist its search
# for a relation ran out of its budget, and paired by name it stops at the scan lock-up latches, so the sign-off's
# equivalence of the final netlist with the synthesized one stands in for that link.
EQUIV_NETLIST := $(BUILD)/synth.v

ECO_LIBERTY = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACRO_MASTERS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# the patch: the cones of the changed registers in the new netlist, cut where the old one keeps the same function
# under a name that the layout has, and what the old one loses; the old netlist with the patch must equal the new
$(BUILD)/patch.txt: $(BUILD)/changed_registers.txt $(RELEASE_1_1_BUILD)/synth.v $(BUILD)/synth.v \
  $(RELEASE_1_1_BUILD)/$(RELEASE_1_1_FINAL).v flow/eco_cones.py
	flow/eco_cones.py --old $(RELEASE_1_1_BUILD)/synth.v --new $(BUILD)/synth.v \
	  --layout $(RELEASE_1_1_BUILD)/$(RELEASE_1_1_FINAL).v --registers $< --liberty $(ECO_LIBERTY) --patch $@.new \
	  --patched $(BUILD)/patched.v --report $(BUILD)/patch.rpt
	$(call run_patch_check,$(BUILD)/synth.v,$(BUILD)/patched.v,$(realpath $(BUILD))/patch_check)
	mv $@.new $@

# the patch on release 1.1's final layout: cells in and out and placed, the changed nets routed alone with every other
# wire held, their wires spliced into the placed layout, and fill again
ECO_COMMON = $(LAYOUT_COMMON) flow/eco_align.tcl flow/held_wires.tcl flow/place_changed.tcl flow/eco_load.tcl flow/eco_route.tcl \
  flow/eco_splice.py flow/eco_finish.tcl flow/supplies.tcl

$(BUILD)/$(ECO_STAGE).stamp: $(BUILD)/patch.txt $(RELEASE_1_1_BUILD)/$(RELEASE_1_1_FINAL).odb FORCE
	$(call stamp,$(ECO_COMMON) $(BUILD)/patch.txt $(RELEASE_1_1_BUILD)/$(RELEASE_1_1_FINAL).odb)

$(BUILD)/$(ECO_STAGE).odb: $(BUILD)/$(ECO_STAGE).stamp
	$(call run_layout,flow/eco_align.tcl,$(BUILD)/$(ECO_STAGE).place.log,ECO_FROM=../$(RELEASE_1_1_FINAL).odb \
	  ECO_STAGE=$(ECO_STAGE) ECO_PATCH=$(BUILD)/patch.txt)
	grep '^eco:' $(BUILD)/$(ECO_STAGE).place.log
	$(call run_layout,flow/eco_route.tcl,$(BUILD)/$(ECO_STAGE).route.log,ECO_STAGE=$(ECO_STAGE))
	grep -E '^eco:|Number of violations' $(BUILD)/$(ECO_STAGE).route.log | tail -2
	flow/eco_splice.py $(BUILD)/$(ECO_STAGE).placed.def $(BUILD)/$(ECO_STAGE).routed.def $(BUILD)/$(ECO_STAGE).rerouted \
	  $(BUILD)/$(ECO_STAGE).spliced.def
	$(call run_layout,flow/eco_finish.tcl,$(BUILD)/$(ECO_STAGE).log,ECO_STAGE=$(ECO_STAGE))

$(BUILD)/$(ECO_STAGE).def $(BUILD)/$(ECO_STAGE).v: $(BUILD)/$(ECO_STAGE).odb

# the cells that the sign-off's [frozen] table lets go are the ones removed
gds: $(BUILD)/$(ECO_STAGE).except.checked

$(BUILD)/$(ECO_STAGE).except.checked: $(BUILD)/$(ECO_STAGE).odb $(SIGNOFF_CONFIG) scripts/check_frozen_except.py
	scripts/check_frozen_except.py $(SIGNOFF_CONFIG) $(BUILD)/$(ECO_STAGE).removed
	touch $@

# registers whose next state differs
$(BUILD)/changed_registers.txt: $(RELEASE_1_1_BUILD)/synth.v $(BUILD)/synth.v tools/register_diff.py
	$(call run_register_diff,$(RELEASE_1_1_BUILD)/synth.v,$(BUILD)/synth.v,$(realpath $(BUILD))/register_diff,$(abspath $@))
	grep -vc '^#' $@

# the aligner's region before and after the ECO, for the run records
ECO_PICTURE_BOX ?= 40 440 480 760
ECO_PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACRO_MASTERS),$(KIT_LIB)/sg13g2_sram/lef/$(macro).lef)
ECO_PICTURE_DEF_before = $(RELEASE_1_1_BUILD)/$(RELEASE_1_1_FINAL).def
ECO_PICTURE_DEF_after = $(BUILD)/$(ECO_STAGE).def

gds: $(BUILD)/eco_region_before.png $(BUILD)/eco_region_after.png

$(BUILD)/eco_region_%.png: $(BUILD)/$(ECO_STAGE).odb flow/picture_eco.py
	$(KLAYOUT) -zz -r flow/picture_eco.py -rd "lefs=$(ECO_PICTURE_LEFS)" -rd def_file=$(ECO_PICTURE_DEF_$*) \
	  -rd removed=$(BUILD)/$(ECO_STAGE).removed -rd new_prefix=eco_align_ -rd "box_um=$(ECO_PICTURE_BOX)" -rd width_px=1200 \
	  -rd out=$@ > $(BUILD)/eco_region_$*.log 2>&1 || { tail -20 $(BUILD)/eco_region_$*.log; exit 1; }
