# the ring node testbench at both core periods, and one skewed run for each of its 6 checks, which must fail on that
# check. The runs join the unit testbenches' (make units).
RING_NODE_TB := tests/ring/ring_node_tb.sv
RING_NODE_RTL ?= $(RTL_SOURCES)

# build: name, options
define ring_node_build
$(UNIT_DIR)/$(1)/run: $(RING_NODE_RTL) $(RING_NODE_TB) tb/sim_models.f tb/models/sg13g2_slgcp_1.sv
	@mkdir -p $(UNIT_DIR)
	$(UNIT_VERILATOR) --Mdir $(UNIT_DIR)/$(1) -o run -f tb/sim_models.f $(RING_NODE_RTL) $(RING_NODE_TB) \
	  --top-module ring_node_tb $(2) > $(UNIT_DIR)/$(1).build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/$(1).build.log; exit 1; }
endef

$(eval $(call ring_node_build,ring_node,))
$(foreach period,7.5 6.25,\
  $(eval $(call unit_pass,ring_node_$(period),ring_node,+period_ns=$(period),ring_node_tb PASS)))
$(eval $(call ring_node_build,ring_node_wrong,-DWRONG_EXPECT))
$(foreach check,1 2 3 4 5 6,\
  $(eval $(call unit_fail,ring_node_wrong_$(check),ring_node_wrong,+wrong=$(check),ERROR check $(check))))
