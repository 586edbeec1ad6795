# core reset pulses at the block's ports (design review, S7), at both periods, and one skewed run
# for each of its 3 checks, which must fail on that check; the runs are the unit testbenches' (make units)
RESET_PULSE_TB := tests/reset/core_reset_pulse_tb.sv
RESET_PULSE_RUNS := $(foreach period,7.5 6.25,$(foreach phases,0 1 2 3,$(period)_$(phases)))

# build: name, options
define reset_pulse_build
$(UNIT_DIR)/$(1)/run: $(RTL_SOURCES) $(RESET_PULSE_TB) tb/sim_models.f tb/models/sg13g2_slgcp_1.sv
	@mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --Mdir $(UNIT_DIR)/$(1) -o run -f tb/sim_models.f $(RTL_SOURCES) $(RESET_PULSE_TB) \
	  --top-module core_reset_pulse_tb $(2) > $(UNIT_DIR)/$(1).build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/$(1).build.log; exit 1; }
endef

$(eval $(call reset_pulse_build,reset_pulse,))
$(foreach run,$(RESET_PULSE_RUNS),$(eval $(call unit_pass,reset_pulse_$(run),reset_pulse,\
  +period_ns=$(word 1,$(subst _, ,$(run))) +phases=$(word 2,$(subst _, ,$(run))),BENCH PASS)))
$(eval $(call reset_pulse_build,reset_pulse_wrong,-DWRONG_EXPECT))
$(foreach check,cleared return stream,\
  $(eval $(call unit_fail,reset_pulse_wrong_$(check),reset_pulse_wrong,+wrong=$(check),ERROR  $(check):)))
