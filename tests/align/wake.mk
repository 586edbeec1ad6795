# the wake after a realign with lane 3's write pointer or run flag wire lengthened, at both core periods, and a
# skewed run of the reported cases for each check, which must fail on that check
# The runs take the simulator of the netlist checks, because the aligner testbenches' simulator applied the forced
# synchronizer input a cycle late.
WAKE_RTL ?= rtl
WAKE_DIR = $(BUILD)/wake/$(subst /,_,$(patsubst /%,%,$(WAKE_RTL)))
WAKE_SOURCES = tb/models/sg13g2_slgcp_1.sv tests/align/wake_tb.sv $(call align_sources,$(WAKE_RTL))
WAKE_RUNS := $(foreach period,7.5 6.25,$(foreach path,pointer run,$(period)_$(path)))
WAKE_CHECKS := return first stream

.PHONY: wake

# run that must pass: period and path
define wake_pass
wake: $(WAKE_DIR)/$(1).passed
$(WAKE_DIR)/$(1).passed: $(WAKE_SOURCES) tests/align/wake.mk
	@mkdir -p $(WAKE_DIR)
	@$(SIM) $(WAKE_SOURCES) --top wake_tb +period_ns=$(word 1,$(subst _, ,$(1))) +path=$(word 2,$(subst _, ,$(1))) \
	  > $(WAKE_DIR)/$(1).log 2>&1 \
	  || { grep -m 8 '^ERROR' $(WAKE_DIR)/$(1).log; grep ' configurations, ' $(WAKE_DIR)/$(1).log; \
	       echo "wake $(1): fails"; exit 1; }
	@grep -qx 'wake_tb PASSED' $(WAKE_DIR)/$(1).log \
	  || { tail -20 $(WAKE_DIR)/$(1).log; echo "wake $(1): no pass line"; exit 1; }
	@grep ' configurations, ' $(WAKE_DIR)/$(1).log
	@echo "wake $(1): passes"
	@touch $$@
endef

$(foreach run,$(WAKE_RUNS),$(eval $(call wake_pass,$(run))))

# skewed run of one check
define wake_fail
wake: $(WAKE_DIR)/wrong_$(1).failed
$(WAKE_DIR)/wrong_$(1).failed: $(WAKE_SOURCES) tests/align/wake.mk
	@mkdir -p $(WAKE_DIR)
	@if $(SIM) -DWRONG_EXPECT $(WAKE_SOURCES) --top wake_tb +period_ns=7.5 +path=pointer +set=reported +wrong=$(1) \
	  > $(WAKE_DIR)/wrong_$(1).log 2>&1; then echo "wake skewed $(1): passes"; exit 1; fi
	@grep -m 1 '^ERROR  $(1): ' $(WAKE_DIR)/wrong_$(1).log \
	  || { tail -20 $(WAKE_DIR)/wrong_$(1).log; echo "wake skewed $(1): no fail line of its check"; exit 1; }
	@echo "wake skewed $(1): fails as it must"
	@touch $$@
endef

$(foreach check,$(WAKE_CHECKS),$(eval $(call wake_fail,$(check))))
