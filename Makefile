BUILD ?= build
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL := $(RTL_SOURCES)

FUNC_SDC := constraints/tiadc_cal.func.sdc
SHIFT_SDC := constraints/tiadc_cal.shift.sdc

include flow/settings.mk

# release 1.6: the routed layout of build/ with spare cells, in a build folder of its own
RELEASE ?=
ifeq ($(RELEASE),1.6)
include flow/spares.mk
endif

include tools/tools.mk

# the 640 MS/s grade, release 1.7, in a build folder of its own
GRADE ?= 533
ifeq ($(GRADE),640lp)
include flow/grade640_lp.mk
endif

CHECK_STAGE ?= 8_detail
FLOORPLAN_CHECKED ?= $(BUILD)/8_detail.floorplan.checked

FLOORPLAN_LISTED ?=
EARLY_CONFIG ?= signoff/tiadc_cal.toml

export THREADS PLATFORM_DIR $(SETTINGS)

PHONY_CI := ci-source-533 ci-source-640 ci-layout ci-layout-lp ci-align
.PHONY: all synth place ci ci-flow $(PHONY_CI) early picture signoff signoff-one clean FORCE checks reset-xcheck scan-sim \
  lane-report classes-533 release16-gds grade640lp grade640lp-gds gate-checks power-breakdown gate-duty

# both grades to their filled GDS: release 1.6 at 533 MS/s and release 1.7 at 640 MS/s
all: release16-gds grade640lp-gds

synth: $(BUILD)/synth.v

place: $(BUILD)/8_detail.odb $(BUILD)/8_detail.func.timing.rpt $(BUILD)/8_detail.shift.timing.rpt $(BUILD)/8_detail.png

# the gates run on the global placement, the floorplan check on the legal placement after it
ci-flow: $(BUILD)/7_global.odb $(BUILD)/7_global.func.checked $(BUILD)/7_global.shift.checked $(BUILD)/8_detail.floorplan.checked

early: $(BUILD)/7_global.def
	signoff run $(EARLY_CONFIG) --early $(BUILD)/7_global.def --out $(BUILD)/signoff/$(basename $(notdir $(EARLY_CONFIG))).early

# release 1.7, the 640 MS/s grade with inferred clock gates, through detailed placement with its endpoint classes and
# the early sign-off, and to its filled GDS
GRADE_LP_BUILD ?= $(BUILD)/640lp

grade640lp:
	$(MAKE) GRADE=640lp BUILD=$(GRADE_LP_BUILD) place $(GRADE_LP_BUILD)/8_detail.classes.rpt early

grade640lp-gds:
	$(MAKE) GRADE=640lp BUILD=$(GRADE_LP_BUILD) gds $(GRADE_LP_BUILD)/9_cts.classes.rpt

# release 1.6 from the routed layout of build/, to its filled GDS
RELEASE16_BUILD ?= $(BUILD)/spares

release16-gds: gds
	$(MAKE) RELEASE=1.6 BUILD=$(RELEASE16_BUILD) gds

# the configuration signed off by signoff-one: the trimmed layout of build/, release 1.6 or release 1.7
SIGNOFF_CONFIG ?= signoff/tiadc_cal_eco.toml
SIGNOFF_OUT ?= $(BUILD)/signoff/tiadc_cal-eco

# Both releases built side by side, each with its own log, then the whole sign-off of each, one at a time: release
# 1.6 with the aligner testbench on its final netlist, and release 1.7 with the same testbench at its period.
signoff:
	@mkdir -p $(BUILD)
	$(MAKE) release16-gds > $(BUILD)/release16-gds.log 2>&1 & spares=$$!; \
	$(MAKE) grade640lp-gds > $(BUILD)/grade640lp-gds.log 2>&1 & grade_lp=$$!; \
	failed=0; for job in $$spares $$grade_lp; do wait $$job || failed=1; done; \
	tail -n 3 $(BUILD)/release16-gds.log $(BUILD)/grade640lp-gds.log; exit $$failed
	$(MAKE) RELEASE=1.6 BUILD=$(RELEASE16_BUILD) signoff-one equiv
	$(MAKE) align-gate ALIGN_NETLIST=$(RELEASE16_BUILD)/16_spares.v
	$(MAKE) GRADE=640lp BUILD=$(GRADE_LP_BUILD) signoff-one equiv
	$(MAKE) align-gate ALIGN_NETLIST=$(GRADE_LP_BUILD)/14_trim.v ALIGN_GATE_PERIOD=6.25 BUILD=$(GRADE_LP_BUILD)

# the whole sign-off on the final layout, then the own checks, the views and their checks on the parasitics of
# that run, and the lane report on the same; SIGNOFF_FLAGS=--record writes the run's figures for the record check
# The sign-off may run wider than the layout steps, which repeat exactly only at a fixed thread count.
SIGNOFF_JOBS ?= $(THREADS)

signoff-one: gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks
	$(MAKE) views PARASITICS_DIR=$(SIGNOFF_OUT)
	$(MAKE) views-check PARASITICS_DIR=$(SIGNOFF_OUT)
	$(MAKE) lane-report PARASITICS_DIR=$(SIGNOFF_OUT)
	$(MAKE) fill-effect
	$(if $(SIGNOFF_EXTRA),$(MAKE) $(SIGNOFF_EXTRA) PARASITICS_DIR=$(SIGNOFF_OUT))

# what every landing must pass: the sign-off's source checks of both grades and of releases 1.6 and 1.7, the aligner's
# sweep and the unit testbenches with their skewed runs, and for each grade the flow through placement with its
# gates, equivalence of the placed netlist with the RTL and the early sign-off on the placed design
# The five groups write to no common folder, so they run side by side.
ci:
	$(MAKE) -j 5 ci-source-533 ci-source-640 ci-layout ci-layout-lp ci-align

ci-source-533:
	signoff run signoff/tiadc_cal.toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design -j $(THREADS)
	signoff run signoff/tiadc_cal_spares.toml --only lock,design,bench -j $(THREADS)

ci-source-640:
	signoff run signoff/tiadc_cal_640_lp.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) reset-xcheck

ci-layout-lp:
	$(MAKE) GRADE=640lp BUILD=$(GRADE_LP_BUILD) ci-flow equiv early

ci-align:
	$(MAKE) align align-skewed wake
	$(MAKE) units

# own checks
checks: reset-xcheck scan-sim $(FLOORPLAN_CHECKED)

reset-xcheck: $(BUILD)/synth.v $(BUILD)/$(CHECK_STAGE).v
	scripts/reset_xcheck.py --work $(BUILD)/reset_xcheck_rtl $(RESET_XCHECK_RTL)
	scripts/reset_xcheck.py --netlist $(BUILD)/synth.v --work $(BUILD)/reset_xcheck_synth
	scripts/reset_xcheck.py --netlist $(BUILD)/$(CHECK_STAGE).v --work $(BUILD)/reset_xcheck_$(CHECK_STAGE)

SCAN_RECORD ?= $(BUILD)/scan_chains.txt

scan-sim: $(BUILD)/$(CHECK_STAGE).v
	scripts/scan_shift_sim.py $(BUILD)/$(CHECK_STAGE).v --record $(SCAN_RECORD) --work $(BUILD)/scan_shift


clean:
	rm -rf $(BUILD)/*

# A step is redone when the content of its inputs changes: its stamp holds their hashes and settings,
# and is rewritten only when these differ.
STAMP_VALUES = $(TOOL_VERSIONS) $(foreach name,$(SETTINGS),$(name)=$($(name)))
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(STAMP_VALUES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# synthesis
$(BUILD)/synth.stamp: $(RTL) FORCE
	$(call stamp,$(RTL) tools/synth.tcl flow/libraries.tcl $(FUNC_SDC) $(SYNTH_SDC))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	printf '%s\n' $(RTL) > $(BUILD)/rtl.f
	$(call run_synth)

# layout steps, each from the database of the one before
LAYOUT_COMMON := flow/load.tcl flow/lef.tcl flow/libraries.tcl flow/settings.mk $(FUNC_SDC)

define step
$(BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(LAYOUT_COMMON) $(3) $(2))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(call run_layout,$(firstword $(3)),$(BUILD)/$(1).log)
endef

$(eval $(call step,1_floorplan,$(BUILD)/synth.v,flow/floorplan.tcl))
$(eval $(call step,2_macros,$(BUILD)/1_floorplan.odb,flow/macros.tcl))
$(eval $(call step,3_pins,$(BUILD)/2_macros.odb,flow/pins.tcl))
$(eval $(call step,4_keepouts,$(BUILD)/3_pins.odb,flow/keepouts.tcl))
$(eval $(call step,5_scan,$(BUILD)/4_keepouts.odb,flow/scan_replace.tcl))
$(eval $(call step,6_grid,$(BUILD)/5_scan.odb,flow/grid.tcl flow/supplies.tcl))
$(eval $(call step,7_global,$(BUILD)/6_grid.odb,flow/global_place.tcl flow/scan_stitch.tcl))
$(eval $(call step,8_detail,$(BUILD)/7_global.odb,flow/detail_place.tcl flow/read_registers.tcl flow/reset_tree.tcl))

$(BUILD)/7_global.def $(BUILD)/7_global.noscan.v: $(BUILD)/7_global.odb
	@touch $@
$(BUILD)/8_detail.def $(BUILD)/8_detail.v: $(BUILD)/8_detail.odb
	@touch $@

# checks of the placed database
$(BUILD)/%.func.checked: $(BUILD)/%.odb flow/ci_checks.tcl $(FUNC_SDC)
	$(call run_layout,flow/ci_checks.tcl,$(BUILD)/$*.func.checks.log,STAGE=$* MODE=func)
	touch $@

$(BUILD)/%.shift.checked: $(BUILD)/%.odb flow/ci_checks.tcl $(SHIFT_SDC)
	$(call run_layout,flow/ci_checks.tcl,$(BUILD)/$*.shift.checks.log,STAGE=$* MODE=shift)
	touch $@

$(BUILD)/%.floorplan.checked: $(BUILD)/%.odb scripts/check_floorplan.tcl flow/settings.mk signoff/pending
	$(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/$*.floorplan.log,STAGE=$* $(FLOORPLAN_LISTED))
	@grep '^OPEN' $(BUILD)/$*.floorplan.log || true
	touch $@

# timing in each mode
$(BUILD)/%.func.timing.rpt: $(BUILD)/%.odb flow/report_timing.tcl $(FUNC_SDC)
	$(call run_layout,flow/report_timing.tcl,$(BUILD)/$*.func.timing.log,STAGE=$* MODE=func)

$(BUILD)/%.shift.timing.rpt: $(BUILD)/%.odb flow/report_timing.tcl $(SHIFT_SDC)
	$(call run_layout,flow/report_timing.tcl,$(BUILD)/$*.shift.timing.log,STAGE=$* MODE=shift)

# endpoints by class, as placed, after a timing repair, with the memory clock pins early and on the kit's libraries,
# and after the clock tree on its propagated clocks
$(BUILD)/9_cts.classes.rpt: $(BUILD)/9_cts.odb flow/report_classes.tcl $(FUNC_SDC)
	$(call run_layout,flow/report_classes.tcl,$(BUILD)/9_cts.classes.log,STAGE=9_cts PROPAGATED=1)

$(BUILD)/%.classes.rpt: $(BUILD)/%.odb flow/report_classes.tcl $(FUNC_SDC)
	$(call run_layout,flow/report_classes.tcl,$(BUILD)/$*.classes.log,STAGE=$*)

$(BUILD)/%.repaired.classes.rpt: $(BUILD)/%.odb flow/report_classes.tcl $(FUNC_SDC)
	$(call run_layout,flow/report_classes.tcl,$(BUILD)/$*.repaired.classes.log,STAGE=$* REPAIR_SETUP=1 CLASSES_VARIANT=repaired)

$(BUILD)/%.kit_libraries.classes.rpt: $(BUILD)/%.odb flow/report_classes.tcl $(FUNC_SDC)
	$(call run_layout,flow/report_classes.tcl,$(BUILD)/$*.kit_libraries.classes.log,STAGE=$* FLOW_LIBRARIES=kit \
	  CLASSES_VARIANT=kit_libraries)

$(BUILD)/%.memory_clock.classes.rpt: $(BUILD)/%.odb flow/report_classes.tcl $(FUNC_SDC)
	$(call run_layout,flow/report_classes.tcl,$(BUILD)/$*.memory_clock.classes.log,STAGE=$* \
	  MEMORY_CLOCK_ADVANCE_NS=$(MEMORY_CLOCK_ADVANCE_NS) CLASSES_VARIANT=memory_clock)

# layout picture
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	$(call run_picture,flow/picture.tcl,$(BUILD)/$*.picture.log,STAGE=$*)

# clock trees, routing, GDS and views
include flow/backend.mk

# lane trim of the routed layout, and fill of the delivered layout
include flow/trim.mk
include flow/fill.mk

# unit testbenches, the aligner's sweep and the own benches
include tb/unit/units.mk
include tb/align/align.mk
include tests/reset/reset_pulse.mk
include tests/ring/ring_node.mk
include tests/align/wake.mk
include tests/align/flush.mk

# lane and core clock figures on the final layout and the sign-off's parasitics, with the sign-off's libraries
# and with the kit's release, both of which must pass
LANE_SPEF = SPEF_SLOW=$(PARASITICS_DIR)/parasitics/slow_1p08V_125C.spef SPEF_TYP=$(PARASITICS_DIR)/parasitics/typ_1p20V_25C.spef \
  SPEF_FAST=$(PARASITICS_DIR)/parasitics/fast_1p32V_m40C.spef

# endpoint classes of the 533 MS/s layout at 7.5 ns on the sign-off's libraries, as placed and as signed off, against which
# the 640 MS/s grade's placement is read
classes-533: $(BUILD)/8_detail.signoff_libraries.classes.rpt $(BUILD)/$(FINAL).routed.classes.rpt

$(BUILD)/8_detail.signoff_libraries.classes.rpt: $(BUILD)/8_detail.odb flow/report_classes.tcl $(FUNC_SDC)
	$(call run_layout,flow/report_classes.tcl,$(BUILD)/8_detail.signoff_libraries.classes.log,STAGE=8_detail \
	  FLOW_LIBRARIES=signoff CLASSES_VARIANT=signoff_libraries)

$(BUILD)/$(FINAL).routed.classes.rpt: $(BUILD)/$(FINAL).odb $(PARASITICS_RUN) flow/report_classes.tcl $(FUNC_SDC)
	$(call run_layout,flow/report_classes.tcl,$(BUILD)/$(FINAL).routed.classes.log,STAGE=$(FINAL) \
	  SPEF=$(PARASITICS_DIR)/parasitics/slow_1p08V_125C.spef FLOW_LIBRARIES=signoff CLASSES_VARIANT=routed)

lane-report: $(BUILD)/$(FINAL).def $(PARASITICS_RUN)
	@failed=0; for libraries in signoff kit; do \
	  LIBRARIES=$$libraries DESIGN=$(BUILD)/$(FINAL).def $(LANE_SPEF) $(PICTURE) -exit -no_splash -threads $(THREADS) \
	    scripts/lane_report.tcl > $(BUILD)/lane_report_$$libraries.log 2>&1 || failed=1; \
	  sed -n '/^libraries:/p;/^lane /,$$p' $(BUILD)/lane_report_$$libraries.log; \
	done; exit $$failed

# clock-gating checks of every gate, inferred and wrapper, on the final layout and the sign-off's parasitics, one mode
# and corner a session
GATE_CHECK_SCENES := func_slow func_fast shift_slow shift_fast

gate-checks: $(BUILD)/$(FINAL).odb $(PARASITICS_RUN)
	$(foreach scene,$(GATE_CHECK_SCENES),$(call run_layout,scripts/gate_checks.tcl,$(BUILD)/gate_checks_$(scene).log,\
	  MODE=$(call scene_mode,$(scene)) CORNER=$(call scene_corner,$(scene)) TRIM_DB=$(BUILD)/$(FINAL).odb \
	  TRIM_SPEF=$(PARASITICS_DIR)/parasitics/$(SIGNOFF_CORNER_$(call scene_corner,$(scene))).spef);)
	@grep -h -E '^(inferred|wrapper|PASS)' $(foreach scene,$(GATE_CHECK_SCENES),$(BUILD)/gate_checks_$(scene).log)

# power of the final layout by unit, clock and cause from the sign-off's per-instance power, and the enable duty of
# every clock gate on the workload at the grade's period, on the synthesized netlist
power-breakdown: $(BUILD)/$(FINAL).v $(BUILD)/synth.v
	scripts/power_breakdown.py $(PARASITICS_DIR)/power --final $(BUILD)/$(FINAL).v --synth $(BUILD)/synth.v \
	  > $(BUILD)/power_breakdown.rpt.new
	mv $(BUILD)/power_breakdown.rpt.new $(BUILD)/power_breakdown.rpt

gate-duty: $(BUILD)/synth.v
	scripts/gate_duty.py $(BUILD)/synth.v --period $(PERIOD_NS) --work $(BUILD)/gate_duty > $(BUILD)/gate_duty.rpt.new
	mv $(BUILD)/gate_duty.rpt.new $(BUILD)/gate_duty.rpt
