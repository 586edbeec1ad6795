# frame errors at the block's ports after which the flush must wait for every writer, at both periods, and one
# skewed run for each of its 3 checks, which must fail on that check; the runs are the unit testbenches' (make units)
FLUSH_TB := tests/align/flush_tb.sv
FLUSH_RTL ?= $(RTL_SOURCES)
FLUSH_RUNS := $(foreach period,7.5 6.25,$(foreach phases,0 1 2 3,$(period)_$(phases)))

# build: name, options
define flush_build
$(UNIT_DIR)/$(1)/run: $(FLUSH_RTL) $(FLUSH_TB) tb/sim_models.f tb/models/sg13g2_slgcp_1.sv
	@mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --Mdir $(UNIT_DIR)/$(1) -o run -f tb/sim_models.f $(FLUSH_RTL) $(FLUSH_TB) \
	  --top-module flush_tb $(2) > $(UNIT_DIR)/$(1).build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/$(1).build.log; exit 1; }
endef

$(eval $(call flush_build,flush,))
$(foreach run,$(FLUSH_RUNS),$(eval $(call unit_pass,flush_$(run),flush,\
  +period_ns=$(word 1,$(subst _, ,$(run))) +phases=$(word 2,$(subst _, ,$(run))),BENCH PASS)))
$(eval $(call flush_build,flush_wrong,-DWRONG_EXPECT))
$(foreach check,drop return stream,\
  $(eval $(call unit_fail,flush_wrong_$(check),flush_wrong,+wrong=$(check),ERROR  $(check):)))
