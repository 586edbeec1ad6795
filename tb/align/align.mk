# aligner testbench on the lane path alone, at both core periods
BUILD ?= build
THREADS ?= 4
VERILATOR ?= verilator
ALIGN_RTL ?= rtl

.PHONY: align align-skewed align-gate

ALIGN_MK := $(lastword $(MAKEFILE_LIST))
ALIGN_DIR = $(BUILD)/align
ALIGN_PERIODS := 7.5 6.25
ALIGN_CHECKS := start first latency stream skew lanes retry drop status writes rate error
ALIGN_MODULES := cal_sync cal_reset_sync cal_clock_gate cal_async_fifo cal_lane_rx cal_lane_align
ALIGN_TB := tb/models/sg13g2_slgcp_1.sv tb/align/align_tb.sv
ALIGN_VERILATOR = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)

# one build folder for each RTL folder
align_sources = $(addprefix $(1)/,$(addsuffix .sv,$(ALIGN_MODULES)))
ALIGN_BUILD = $(ALIGN_DIR)/$(subst /,_,$(patsubst /%,%,$(ALIGN_RTL)))
ALIGN_SKEWED = $(ALIGN_BUILD)-skewed

# build: folder, RTL folder, options
define align_build
$(1)/run: $(2)/cal_lane_align.sv $(wildcard $(call align_sources,$(2))) $(ALIGN_TB) $(ALIGN_MK)
	@mkdir -p $(1)
	$(ALIGN_VERILATOR) --Mdir $(1) -o run --top-module align_tb $(3) $(ALIGN_TB) $(call align_sources,$(2)) \
	  > $(1).build.log 2>&1 || { tail -20 $(1).build.log; exit 1; }
endef

$(eval $(call align_build,$(ALIGN_BUILD),$(ALIGN_RTL),))
$(eval $(call align_build,$(ALIGN_SKEWED),$(ALIGN_RTL),-DALIGN_WRONG))

# sweep that must pass: period
define align_pass
align: $(ALIGN_BUILD)/$(1).passed
$(ALIGN_BUILD)/$(1).passed: $(ALIGN_BUILD)/run
	@$(ALIGN_BUILD)/run +period_ns=$(1) > $(ALIGN_BUILD)/$(1).log 2>&1 \
	  || { grep -m 8 '^FAIL' $(ALIGN_BUILD)/$(1).log; \
	       grep ' ns: ' $(ALIGN_BUILD)/$(1).log || tail -20 $(ALIGN_BUILD)/$(1).log; \
	       echo "align at $(1) ns: fails"; exit 1; }
	@grep -qx 'align_tb PASSED' $(ALIGN_BUILD)/$(1).log \
	  || { tail -20 $(ALIGN_BUILD)/$(1).log; echo "align at $(1) ns: no pass line"; exit 1; }
	@grep ' ns: ' $(ALIGN_BUILD)/$(1).log
	@echo "align at $(1) ns: passes"
	@touch $$@
endef

$(foreach period,$(ALIGN_PERIODS),$(eval $(call align_pass,$(period))))

# skewed build, one run for each check at the first period, which must fail on that check
define align_fail
align-skewed: $(ALIGN_SKEWED)/$(1).failed
$(ALIGN_SKEWED)/$(1).failed: $(ALIGN_SKEWED)/run
	@if $(ALIGN_SKEWED)/run +period_ns=$(firstword $(ALIGN_PERIODS)) +wrong=$(1) > $(ALIGN_SKEWED)/$(1).log 2>&1; then \
	  echo "align-skewed $(1): passes"; exit 1; fi
	@grep -qx 'align_tb FAILED' $(ALIGN_SKEWED)/$(1).log \
	  || { tail -20 $(ALIGN_SKEWED)/$(1).log; echo "align-skewed $(1): no fail line"; exit 1; }
	@grep -m 1 '^FAIL .*: $(1): ' $(ALIGN_SKEWED)/$(1).log \
	  || { grep -m 3 '^FAIL' $(ALIGN_SKEWED)/$(1).log; echo "align-skewed $(1): fails on another check"; exit 1; }
	@echo "align-skewed $(1): fails as it must"
	@touch $$@
endef

$(foreach check,$(ALIGN_CHECKS),$(eval $(call align_fail,$(check))))

# Gate level: the short set at the first period on a netlist of the whole block, with the kit's cells (their
# register outputs delayed as in the project's other netlist runs), scan_en and test_mode at 0.
ALIGN_NETLIST ?= $(BUILD)/spares/16_spares.v
ALIGN_GATE_PERIOD := $(firstword $(ALIGN_PERIODS))
align_gate_dir = $(ALIGN_DIR)/gate/$(subst /,_,$(patsubst /%,%,$(basename $(1))))
align_gate_list = python3 -B -c 'import sys; sys.path.insert(0, "scripts"); import simulation; \
  simulation.write_list(sys.argv[1] + "/sources.f", ["+define+ALIGN_GATE"] + simulation.model_entries(True) \
  + simulation.cell_models(sys.argv[1]) + sys.argv[2:])' $(abspath $(1)) $(abspath $(2)) $(abspath tb/align/align_tb.sv)

# run: folder, netlist; the exit code and the time in seconds are kept beside the log
define align_gate_run
	@test -f $(2) || { echo "align-gate: no netlist $(2)"; exit 1; }
	@mkdir -p $(1)
	@$(call align_gate_list,$(1),$(2))
	@start=$$(date +%s); \
	$(SIM) $(SIM_GATE_FLAGS) -f $(1)/sources.f --top align_tb +period_ns=$(ALIGN_GATE_PERIOD) > $(1)/run.log 2>&1; \
	echo $$? > $(1)/exit; echo "$$(( $$(date +%s) - start )) s" > $(1)/time
endef

ALIGN_GATE_BUILD = $(call align_gate_dir,$(ALIGN_NETLIST))

align-gate:
	$(call align_gate_run,$(ALIGN_GATE_BUILD),$(ALIGN_NETLIST))
	@grep ' ns: ' $(ALIGN_GATE_BUILD)/run.log || tail -20 $(ALIGN_GATE_BUILD)/run.log
	@grep -m 8 '^FAIL' $(ALIGN_GATE_BUILD)/run.log || true
	@echo "align-gate on $(ALIGN_NETLIST): $$(cat $(ALIGN_GATE_BUILD)/time)"
	@test "$$(cat $(ALIGN_GATE_BUILD)/exit)" = 0 && grep -qx 'align_tb PASSED' $(ALIGN_GATE_BUILD)/run.log \
	  || { echo "align-gate on $(ALIGN_NETLIST): fails"; exit 1; }
	@echo "align-gate on $(ALIGN_NETLIST): passes"
