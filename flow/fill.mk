# fill of the streamed layout
FILL_GDS_IN ?= $(BUILD)/$(FINAL).gds
FILL_DEF ?= $(BUILD)/$(FINAL).def
FILL_GDS_OUT ?= $(FINAL_GDS)
FILL_DENSITY = $(basename $(FILL_GDS_OUT)).density.rpt

# keep-out around the lane capture branches and data nets, on their own metal layers and those around them
# With 4 um over one layer, fill two layers away from the capture wires moved lanes 1 and 2 by up to 18 ps at the
# slow corner. At 10 um over two layers no lane figure moves by more than 1 ps.
FILL_KEEPOUT ?= 10
FILL_KEEPOUT_LAYERS ?= 2

.PHONY: fill
fill: $(FILL_GDS_OUT) $(FILL_DENSITY)

# no fill on TopMetal2, which belongs to the chip
$(FILL_GDS_OUT): $(FILL_GDS_IN) $(FILL_DEF) flow/fill_gds.py
	$(PYTHON_EXE) flow/fill_gds.py $(FILL_GDS_IN) $(FILL_DEF) $@ --keepout $(FILL_KEEPOUT) \
	  --keepout-layers $(FILL_KEEPOUT_LAYERS) --threads $(THREADS) \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	tail -10 $(basename $@).log

# the table fails the target when a block layer misses the kit's limits after fill, and is kept beside it to read
$(FILL_DENSITY): $(FILL_GDS_OUT) flow/density_table.py
	$(PYTHON_EXE) flow/density_table.py $(FILL_GDS_IN) $(FILL_GDS_OUT) --threads $(THREADS) > $@.new 2>&1 \
	  || { cat $@.new; mv $@.new $(basename $@).failed.rpt; exit 1; }
	mv $@.new $@
	cat $@

# Fill's effect on timing: the layout extracted as the sign-off extracts it, once as it is and once with the fill of
# Metal1 to TopMetal1 as grounded metal, then timed in both modes at the slow and fast corners and in the lane report.
# The table fails when a lane figure moves by more than 5 ps.
FILL_EFFECT := $(BUILD)/fill_effect
FILL_EFFECT_RUN = DESIGN=$(FILL_DEF) EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_CAP_SCALE="$(EXTRACT_CAP_SCALE)"

.PHONY: fill-effect
fill-effect: $(FILL_EFFECT)/fill_effect.rpt

$(FILL_EFFECT)/fill.boxes: $(FILL_GDS_OUT) scripts/fill_shapes.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_shapes.py $< $@

$(FILL_EFFECT)/nofill.spef: $(FILL_DEF) scripts/fill_effect.tcl flow/extraction.tcl
	@mkdir -p $(@D)
	$(call run_extraction,scripts/fill_effect.tcl,$(FILL_EFFECT)/nofill.extract.log,$(FILL_EFFECT_RUN) STEP=extract SPEF=$@)

$(FILL_EFFECT)/fill.spef: $(FILL_DEF) $(FILL_EFFECT)/fill.boxes scripts/fill_effect.tcl flow/extraction.tcl
	$(call run_extraction,scripts/fill_effect.tcl,$(FILL_EFFECT)/fill.extract.log,$(FILL_EFFECT_RUN) STEP=extract SPEF=$@ \
	  FILL_BOXES=$(FILL_EFFECT)/fill.boxes)

$(FILL_EFFECT)/%.slack: $(FILL_EFFECT)/%.spef scripts/fill_effect.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@rm -f $@.new
	@for mode in func shift; do for corner in slow fast; do \
	  log=$(FILL_EFFECT)/$*.$$mode.$$corner.log; \
	  $(call run_sdc_timing,scripts/fill_effect.tcl,$$log,$(FILL_EFFECT_RUN) STEP=timing MODE=$$mode CORNER=$$corner \
	    SPEF=$(FILL_EFFECT)/$*.$$corner.spef); \
	  grep '^slack ' $$log >> $@.new; \
	done; done
	mv $@.new $@

# the lane report with the sign-off's libraries and with the kit's; the table judges the figures, so a lane out of
# its window with fill is read as moved, whatever the report's status
define fill_lanes
$(FILL_EFFECT)/%.$(2): $(FILL_EFFECT)/%.spef scripts/lane_report.tcl flow/libraries.tcl
	-LIBRARIES=$(1) DESIGN=$(FILL_DEF) SPEF_SLOW=$(FILL_EFFECT)/$$*.slow.spef SPEF_TYP=$$< SPEF_FAST=$(FILL_EFFECT)/$$*.fast.spef \
	  $(PICTURE) -exit -no_splash -threads $(THREADS) scripts/lane_report.tcl > $$@ 2>&1
endef
$(eval $(call fill_lanes,signoff,lanes))
$(eval $(call fill_lanes,kit,lanes_kit))

$(FILL_EFFECT)/fill_effect.rpt: $(foreach case,nofill fill,$(FILL_EFFECT)/$(case).slack $(FILL_EFFECT)/$(case).lanes \
  $(FILL_EFFECT)/$(case).lanes_kit) \
  scripts/fill_effect_table.py
	scripts/fill_effect_table.py $(FILL_EFFECT) > $@.new || { cat $@.new; mv $@.new $(basename $@).failed.rpt; exit 1; }
	mv $@.new $@
	cat $@

# a window of the filled layout around lane 3's capture branch, Metal3 and Metal4 with their fill, for the records
FILL_PICTURE_BOX ?= 0 440 320 640

.PHONY: fill-picture
fill-picture: $(BUILD)/fill_window.png

$(BUILD)/fill_window.png: $(FILL_GDS_OUT) flow/picture_fill.py
	$(KLAYOUT) -zz -r flow/picture_fill.py -rd gds=$(FILL_GDS_OUT) -rd out=$@ -rd "box_um=$(FILL_PICTURE_BOX)" -rd pixels=1000 \
	  > $(BUILD)/fill_window.log 2>&1 || { tail -20 $(BUILD)/fill_window.log; exit 1; }

gds: $(BUILD)/fill_window.png
