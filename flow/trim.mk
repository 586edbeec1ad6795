# lane trim on the routed layout
TRIM := $(BUILD)/trim
TRIM_CONFIG ?= signoff/tiadc_cal_eco.toml
TRIM_ROUND1_EDITS ?= eco/trim_round1.edits
TRIM_COMMON := $(LAYOUT_COMMON) flow/trim.tcl flow/place_changed.tcl
TRIM_SPEF_slow := slow_1p08V_125C.spef
TRIM_SPEF_fast := fast_1p32V_m40C.spef
TRIM_FINAL := 14_trim
TRIM_START ?= 13_eco

# each option is judged on the worse of the kit's library release and the sign-off's
TRIM_LIBRARIES := kit signoff

# the delivered GDS waits for the trim's hold judgement too, where the trim gives the final layout
.PHONY: trim
trim: $(BUILD)/$(TRIM_FINAL).odb $(BUILD)/$(TRIM_FINAL).timing.rpt
ifeq ($(FINAL),$(TRIM_FINAL))
gds: $(BUILD)/$(TRIM_FINAL).timing.rpt
endif

# rounds
# Round 1 applies the committed edits, and each later round the choice made on the sign-off's parasitics of the
# round before. The third round's layout is the delivered one.
$(BUILD)/14_trim1.stamp: $(BUILD)/$(TRIM_START).odb FORCE
	$(call stamp,$(TRIM_COMMON) $(TRIM_ROUND1_EDITS) $(BUILD)/$(TRIM_START).odb)

$(BUILD)/14_trim1.odb: $(BUILD)/14_trim1.stamp
	$(call run_layout,flow/trim.tcl,$(BUILD)/14_trim1.log,TRIM_FROM=$(TRIM_START).odb TRIM_STAGE=14_trim1 TRIM_EDITS=$(TRIM_ROUND1_EDITS))

# the sign-off's parasitics and slack of a round, and the size options at each corner
define trim_measure
$(TRIM)/round$(1)/report.json: $(BUILD)/14_trim$(1).odb
	@mkdir -p $(TRIM)
	signoff run $(TRIM_CONFIG) -D layout=14_trim$(1) --only slack --out $(TRIM)/round$(1) > $(TRIM)/round$(1).log 2>&1 \
	  || { tail -20 $(TRIM)/round$(1).log; exit 1; }
	grep -E '^(PASS|FAIL|figures)' $(TRIM)/round$(1).log

$(TRIM)/round$(1).options.%: $(TRIM)/round$(1)/report.json flow/trim_options.tcl flow/corner_load.tcl flow/libraries.tcl
	$$(call run_layout,flow/trim_options.tcl,$$@.log,CORNER=$$(word 1,$$(subst _, ,$$*)) LIBRARIES=$$(word 2,$$(subst _, ,$$*)) \
	  TRIM_DB=$(BUILD)/14_trim$(1).odb TRIM_SPEF=$(TRIM)/round$(1)/parasitics/$$(TRIM_SPEF_$$(word 1,$$(subst _, ,$$*))) TRIM_OUT=$$@)
endef

define trim_round
$(eval $(call trim_measure,$(1)))

TRIM_OPTIONS$(1) := $(foreach corner,slow fast,$(foreach set,$(TRIM_LIBRARIES),$(TRIM)/round$(1).options.$(corner)_$(set)))

$(TRIM)/round$(2).edits: $$(TRIM_OPTIONS$(1)) flow/trim_choose.py
	flow/trim_choose.py --slow $$(filter %.options.slow_kit %.options.slow_signoff,$$^) \
	  --fast $$(filter %.options.fast_kit %.options.fast_signoff,$$^) --edits $$@ > $(TRIM)/round$(2).choice
	cat $(TRIM)/round$(2).choice

$(BUILD)/14_trim$(2).stamp: $(TRIM)/round$(2).edits $(BUILD)/14_trim$(1).odb FORCE
	$$(call stamp,$(TRIM_COMMON) $(TRIM)/round$(2).edits $(BUILD)/14_trim$(1).odb)

$(BUILD)/14_trim$(2).odb: $(BUILD)/14_trim$(2).stamp
	$$(call run_layout,flow/trim.tcl,$(BUILD)/14_trim$(2).log,TRIM_FROM=14_trim$(1).odb TRIM_STAGE=14_trim$(2) \
	  TRIM_EDITS=$(TRIM)/round$(2).edits)
endef

$(eval $(call trim_round,1,2))
$(eval $(call trim_round,2,3))
$(eval $(call trim_measure,3))

# the third round's layout, and its slacks one corner and mode a session on the sign-off's parasitics
$(BUILD)/$(TRIM_FINAL).odb: $(BUILD)/14_trim3.odb
	for suffix in odb def v; do cp $(BUILD)/14_trim3.$$suffix $(BUILD)/$(TRIM_FINAL).$$suffix; done

$(BUILD)/$(TRIM_FINAL).def $(BUILD)/$(TRIM_FINAL).v: $(BUILD)/$(TRIM_FINAL).odb

TRIM_SCENES := func_slow func_fast shift_slow shift_fast
scene_mode = $(word 1,$(subst _, ,$(1)))
scene_corner = $(word 2,$(subst _, ,$(1)))

$(BUILD)/$(TRIM_FINAL).timing.rpt: $(TRIM)/round3/report.json flow/trim_timing.tcl flow/corner_load.tcl flow/libraries.tcl
	$(foreach scene,$(TRIM_SCENES),$(call run_layout,flow/trim_timing.tcl,$(TRIM)/timing_$(scene).log,\
	  MODE=$(call scene_mode,$(scene)) CORNER=$(call scene_corner,$(scene)) TRIM_DB=$(BUILD)/14_trim3.odb \
	  TRIM_SPEF=$(TRIM)/round3/parasitics/$(TRIM_SPEF_$(call scene_corner,$(scene))) TIMING_OUT=$(TRIM)/timing_$(scene).rpt);)
	cat $(foreach scene,$(TRIM_SCENES),$(TRIM)/timing_$(scene).rpt) > $@
	cat $@
