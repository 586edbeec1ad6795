KLAYOUT ?= klayout
RELEASE_1_0 := 13_eco
FINAL ?= 14_trim
FINAL_GDS ?= $(BUILD)/tiadc_cal_eco.gds
VIEWS := $(BUILD)/views
BACKEND_COMMON := $(LAYOUT_COMMON) $(SHIFT_SDC) flow/scenes.tcl flow/extraction.tcl $(CAPTURE_WIRE_HOOK) \
  $(EXTRACTION_RULES_HOOK)

.PHONY: cts route gds views

cts: $(BUILD)/9_cts.odb $(BUILD)/9_cts.png

route: $(BUILD)/11_route.odb

gds: $(FINAL_GDS) $(BUILD)/$(FINAL).png

VIEW_CORNERS := slow typ fast
VIEW_CHECKS := $(BUILD)/views_check
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tiadc_cal.$(corner).spef)
VIEW_GDS ?= $(FINAL_GDS)

views: $(VIEWS)/tiadc_cal.gds $(VIEWS)/tiadc_cal.lef $(VIEWS)/tiadc_cal.v $(VIEW_SPEFS) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tiadc_cal_$(corner).lib $(VIEWS)/tiadc_cal.func.$(corner).sdc \
  $(VIEWS)/tiadc_cal.shift.$(corner).sdc) $(VIEWS)/tiadc_cal.lanes.rpt $(VIEWS)/tiadc_cal.lanes_kit.rpt

# clock trees, then routing in two steps, fill and the last repair on extracted wires
define backend_step
$(BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(BACKEND_COMMON) $(3) $(2))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(call run_layout,$(3),$(BUILD)/$(1).log,$(4))
endef

$(eval $(call backend_step,9_cts,$(BUILD)/8_detail.odb,flow/cts.tcl))
$(eval $(call backend_step,10_groute,$(BUILD)/9_cts.odb,flow/route.tcl,ROUTE_STEP=global))
$(eval $(call backend_step,11_route,$(BUILD)/10_groute.odb,flow/route.tcl,ROUTE_STEP=detail))
$(eval $(call backend_step,12_fill,$(BUILD)/11_route.odb,flow/fill.tcl))
$(eval $(call backend_step,13_eco,$(BUILD)/12_fill.odb,flow/eco.tcl))
$(eval $(call backend_step,13_size,$(BUILD)/13_eco.odb,flow/size_down.tcl))

$(BUILD)/9_cts.def $(BUILD)/9_cts.v: $(BUILD)/9_cts.odb
$(BUILD)/11_route.def $(BUILD)/11_route.v $(BUILD)/11_route.spef: $(BUILD)/11_route.odb
$(BUILD)/12_fill.def $(BUILD)/12_fill.v: $(BUILD)/12_fill.odb
$(BUILD)/13_eco.def $(BUILD)/13_eco.v $(BUILD)/13_eco.spef: $(BUILD)/13_eco.odb
$(BUILD)/13_size.def $(BUILD)/13_size.v $(BUILD)/13_size.spef: $(BUILD)/13_size.odb

# A DEF, netlist or SPEF has no recipe of its own, so make keeps its old time after the step runs
# again. Rules that read them therefore depend on the database too.
$(BUILD)/9_cts.png: $(BUILD)/9_cts.odb
$(BUILD)/$(FINAL).png: $(BUILD)/$(FINAL).odb

# stream out, with the cells' layouts merged in: the routed layout before the trim, and the trimmed one that the fill
# starts from
$(BUILD)/tiadc_cal.gds: $(BUILD)/$(RELEASE_1_0).odb $(BUILD)/$(RELEASE_1_0).def flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd design_def=$(BUILD)/$(RELEASE_1_0).def -rd out_gds=$@ > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }

$(BUILD)/$(FINAL).gds: $(BUILD)/$(FINAL).odb flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd design_def=$(BUILD)/$(FINAL).def -rd out_gds=$@ > $(BUILD)/$(FINAL).gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(FINAL).gds.log; exit 1; }

# hand-off views, one timing corner a session
$(BUILD)/tiadc_cal.model.sdc: $(FUNC_SDC)
	grep -v 'set_driving_cell' $< > $@

# the model leaves out the arcs of inputs that only set_max_delay times, whose bound the delivered SDC states
$(VIEWS)/tiadc_cal_%.lib: $(BUILD)/$(FINAL).odb $(BUILD)/tiadc_cal.model.sdc $(VIEWS)/tiadc_cal.%.spef flow/views.tcl \
  scripts/port_timing.tcl flow/view_lib.py
	@mkdir -p $(VIEW_CHECKS)
	$(call run_layout,flow/views.tcl,$(VIEW_CHECKS)/lib_$*.log,VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEW_CHECKS) VIEW=$* VIEW_STAGE=$(FINAL))
	flow/view_lib.py $(VIEW_CHECKS)/written_$*.lib $(VIEW_CHECKS)/block_$*.ports $@

# the abstract obstructs every layer that the block uses, Metal1 to TopMetal1, and leaves TopMetal2 to the chip
$(VIEWS)/tiadc_cal.lef: $(BUILD)/$(FINAL).odb flow/views.tcl
	@mkdir -p $(@D) $(VIEW_CHECKS)
	$(call run_layout,flow/views.tcl,$(VIEW_CHECKS)/lef.log,VIEWS_DIR=$(VIEWS) VIEW=lef VIEW_STAGE=$(FINAL))

$(VIEWS)/tiadc_cal.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/tiadc_cal.v: $(BUILD)/$(FINAL).odb
	@mkdir -p $(@D)
	cp $(BUILD)/$(FINAL).v $@

# parasitics of the final layout, as the sign-off extracts them
# The slack figures of the same run are what the constraints check compares with. A run of the sign-off empties
# its folder first, so only the build's own folder is filled here. Another PARASITICS_DIR, such as the out folder
# of a whole run, is read as it is, and the views refuse it if its DEF is not the final layout's.
PARASITICS_OWN := $(BUILD)/parasitics
PARASITICS_DIR ?= $(PARASITICS_OWN)
PARASITICS_RUN := $(PARASITICS_DIR)/report.json
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

.PHONY: parasitics
parasitics: $(PARASITICS_RUN)

ifeq ($(PARASITICS_DIR),$(PARASITICS_OWN))
$(PARASITICS_RUN): $(BUILD)/$(FINAL).odb $(BUILD)/$(FINAL).def $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --only parasitics,slack --out $(PARASITICS_DIR) -j $(THREADS) > $(BUILD)/parasitics.log 2>&1 \
	  || { tail -20 $(BUILD)/parasitics.log; exit 1; }
	tail -3 $(BUILD)/parasitics.log
endif

# the views follow the run they are read from, whichever folder it is in
$(VIEW_CHECKS)/parasitics.stamp: $(PARASITICS_RUN) FORCE
	$(call stamp,$(PARASITICS_RUN))

$(VIEWS)/tiadc_cal.%.spef: $(VIEW_CHECKS)/parasitics.stamp $(BUILD)/$(FINAL).def flow/view_spef.py
	@mkdir -p $(@D)
	flow/view_spef.py $(PARASITICS_DIR)/parasitics/$(SIGNOFF_CORNER_$*).spef $@ --report $(PARASITICS_RUN) \
	  --def $(BUILD)/$(FINAL).def

# constraints of each mode and corner, with every budget as a number
define view_sdc
$(VIEWS)/tiadc_cal.$(1).%.sdc: $(BUILD)/$(FINAL).odb $(BUILD)/$(FINAL).def constraints/tiadc_cal.$(1).sdc \
  $(VIEWS)/tiadc_cal.%.spef flow/view_sdc.tcl scripts/port_timing.tcl
	@mkdir -p $(VIEW_CHECKS)
	$$(call run_sdc_timing,flow/view_sdc.tcl,$(VIEW_CHECKS)/sdc_$(1)_$$*.log,VIEWS_DIR=$(VIEWS) MODE=$(1) CORNER=$$* VIEW_STAGE=$(FINAL))
endef
$(eval $(call view_sdc,func))
$(eval $(call view_sdc,shift))

# lane timing on the delivered parasitics, the sign-off's, with the sign-off's libraries and with the kit's release
# The report fails while the lane window is a listed miss, and the view records that verdict. Its exit status goes
# to lane_view.py, which fails the target on a crash or on a miss that is not listed.
LANE_VIEW_SPEF := SPEF_SLOW=$(VIEWS)/tiadc_cal.slow.spef SPEF_TYP=$(VIEWS)/tiadc_cal.typ.spef SPEF_FAST=$(VIEWS)/tiadc_cal.fast.spef
LANE_VIEW_signoff := lanes
LANE_VIEW_kit := lanes_kit

define lane_view
$(VIEWS)/tiadc_cal.$(LANE_VIEW_$(1)).rpt: $(BUILD)/$(FINAL).odb $(VIEW_SPEFS) scripts/lane_report.tcl flow/libraries.tcl \
  scripts/lane_view.py signoff/pending
	@mkdir -p $(VIEW_CHECKS)
	LIBRARIES=$(1) DESIGN=$(BUILD)/$(FINAL).def $(LANE_VIEW_SPEF) $(PICTURE) -exit -no_splash -threads $(THREADS) \
	  scripts/lane_report.tcl > $(VIEW_CHECKS)/$(LANE_VIEW_$(1)).log 2>&1; scripts/lane_view.py $(VIEW_CHECKS)/$(LANE_VIEW_$(1)).log $$$$? $$@ \
	  --parasitics "tiadc_cal.slow.spef, tiadc_cal.typ.spef, tiadc_cal.fast.spef (the sign-off's extraction)"
endef
$(eval $(call lane_view,signoff))
$(eval $(call lane_view,kit))

# checks of the delivered views
# Each writes its log in views_check and fails the target. The constraints must load without a warning after
# the line "views loaded from here". The models are not held to that, because the scan outputs, constant in
# the functional mode, have no arcs and are reported so.
.PHONY: views-check views-check-sdc views-check-lib views-check-abstract views-check-netlist views-check-spef
views-check: views-check-spef views-check-netlist views-check-abstract views-check-lib views-check-sdc

views-check-spef: $(VIEW_SPEFS)
	@$(foreach corner,$(VIEW_CORNERS),scripts/check_view_spef.py $(PARASITICS_DIR)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
	  $(VIEWS)/tiadc_cal.$(corner).spef --report $(PARASITICS_RUN) --def $(BUILD)/$(FINAL).def \
	  > $(VIEW_CHECKS)/spef_$(corner).log 2>&1 || { tail -20 $(VIEW_CHECKS)/spef_$(corner).log; exit 1; }; \
	  tail -2 $(VIEW_CHECKS)/spef_$(corner).log;)

views-check-netlist: $(VIEWS)/tiadc_cal.v $(VIEWS)/tiadc_cal.lef
	scripts/check_view_netlist.py $(VIEWS)/tiadc_cal.v $(BUILD)/$(FINAL).def $(VIEWS)/tiadc_cal.lef --fill-prefix FILLER_ \
	  > $(VIEW_CHECKS)/netlist.log 2>&1 || { tail -20 $(VIEW_CHECKS)/netlist.log; exit 1; }
	tail -2 $(VIEW_CHECKS)/netlist.log

views-check-abstract: $(VIEWS)/tiadc_cal.lef $(VIEWS)/tiadc_cal.gds
	$(PYTHON_EXE) scripts/check_view_abstract.py $(VIEWS)/tiadc_cal.lef $(BUILD)/$(FINAL).def $(VIEWS)/tiadc_cal.gds \
	  > $(VIEW_CHECKS)/abstract.log 2>&1 || { tail -20 $(VIEW_CHECKS)/abstract.log; exit 1; }
	tail -5 $(VIEW_CHECKS)/abstract.log

# each mode and corner, the source constraints first as the reference
VIEW_SDC_RUN = VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEW_CHECKS) SIGNOFF_REPORT=$(PARASITICS_RUN)

views-check-sdc: views
	@failed=0; for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  log=$(VIEW_CHECKS)/check_sdc_$${mode}_$$corner.log; \
	  $(call run_sdc_timing,scripts/check_view_sdc.tcl,$$log.reference,$(VIEW_SDC_RUN) MODE=$$mode CORNER=$$corner SDC_SOURCE=constraints); \
	  ( $(call run_sdc_timing,scripts/check_view_sdc.tcl,$$log,$(VIEW_SDC_RUN) MODE=$$mode CORNER=$$corner SDC_SOURCE=view) \
	    > /dev/null ) || failed=1; \
	  if sed -n '/^views loaded from here/,$$p' $$log | grep -n WARNING; then echo "FAIL warnings in $$log"; failed=1; fi; \
	  sed -n '/^mode /,$$p' $$log; \
	done; done; exit $$failed

# each corner: the model in a top of its own, then the block under the same delivered constraints, whose
# set_max_delay bounds stand for the arcs that the model leaves out
views-check-lib: views
	@for corner in $(VIEW_CORNERS); do \
	  log=$(VIEW_CHECKS)/check_lib_$$corner.log; \
	  $(call run_layout,scripts/model_port_timing.tcl,$$log,VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEW_CHECKS) CORNER=$$corner); \
	  $(call run_layout,scripts/block_port_timing.tcl,$$log.block,VIEWS_DIR=$(VIEWS) CHECK_DIR=$(VIEW_CHECKS) \
	    CORNER=$$corner VIEW_STAGE=$(FINAL)); \
	  scripts/check_view_lib.py $(VIEWS)/tiadc_cal_$$corner.lib $(VIEW_CHECKS)/block_$$corner.ports \
	    $(VIEW_CHECKS)/model_$$corner.ports --bound $(VIEW_CHECKS)/bound_$$corner.ports \
	    > $(VIEW_CHECKS)/lib_compare_$$corner.log 2>&1 \
	    || { tail -30 $(VIEW_CHECKS)/lib_compare_$$corner.log; exit 1; }; \
	  echo "$$corner: `grep -h '^largest' $(VIEW_CHECKS)/lib_compare_$$corner.log`"; tail -2 $(VIEW_CHECKS)/lib_compare_$$corner.log; \
	done
