KLAYOUT ?= klayout
FINAL := 13_eco
VIEWS := $(BUILD)/views
BACKEND_COMMON := $(LAYOUT_COMMON) $(SHIFT_SDC) flow/scenes.tcl flow/extraction.tcl

.PHONY: cts route gds views

cts: $(BUILD)/9_cts.odb $(BUILD)/9_cts.png

route: $(BUILD)/11_route.odb

gds: $(BUILD)/tiadc_cal.gds $(BUILD)/$(FINAL).png

views: $(VIEWS)/tiadc_cal.gds $(VIEWS)/tiadc_cal.lef $(foreach corner,slow typ fast,$(VIEWS)/tiadc_cal_$(corner).lib) \
  $(VIEWS)/tiadc_cal.v $(VIEWS)/tiadc_cal.spef $(VIEWS)/tiadc_cal.func.sdc $(VIEWS)/tiadc_cal.shift.sdc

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

$(BUILD)/9_cts.def $(BUILD)/9_cts.v: $(BUILD)/9_cts.odb
$(BUILD)/11_route.def $(BUILD)/11_route.v $(BUILD)/11_route.spef: $(BUILD)/11_route.odb
$(BUILD)/12_fill.def $(BUILD)/12_fill.v: $(BUILD)/12_fill.odb
$(BUILD)/13_eco.def $(BUILD)/13_eco.v $(BUILD)/13_eco.spef: $(BUILD)/13_eco.odb

# A DEF, netlist or SPEF has no recipe of its own, so make keeps its old time after the step runs
# again. Rules that read them therefore depend on the database too.
$(BUILD)/9_cts.png: $(BUILD)/9_cts.odb
$(BUILD)/$(FINAL).png: $(BUILD)/$(FINAL).odb

# stream out, with the cells' layouts merged in
$(BUILD)/tiadc_cal.gds: $(BUILD)/$(FINAL).odb $(BUILD)/$(FINAL).def flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd design_def=$(BUILD)/$(FINAL).def -rd out_gds=$@ > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }

# hand-off views, one timing corner a session
$(VIEWS)/tiadc_cal.model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@

$(VIEWS)/tiadc_cal_%.lib: $(BUILD)/$(FINAL).odb $(VIEWS)/tiadc_cal.model.sdc flow/views.tcl
	$(call run_layout,flow/views.tcl,$(VIEWS)/$*.log,VIEWS_DIR=$(VIEWS) VIEW=$* VIEW_STAGE=$(FINAL))

$(VIEWS)/tiadc_cal.lef: $(BUILD)/$(FINAL).odb flow/views.tcl
	@mkdir -p $(@D)
	$(call run_layout,flow/views.tcl,$(VIEWS)/lef.log,VIEWS_DIR=$(VIEWS) VIEW=lef VIEW_STAGE=$(FINAL))

$(VIEWS)/tiadc_cal.gds: $(BUILD)/tiadc_cal.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/tiadc_cal.v: $(BUILD)/$(FINAL).odb
	@mkdir -p $(@D)
	cp $(BUILD)/$(FINAL).v $@

$(VIEWS)/tiadc_cal.spef: $(BUILD)/$(FINAL).odb
	@mkdir -p $(@D)
	cp $(BUILD)/$(FINAL).spef $@

$(VIEWS)/tiadc_cal.%.sdc: constraints/tiadc_cal.%.sdc
	@mkdir -p $(@D)
	cp $< $@
