SYNTH := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIV := eqcheck
PICTURE := openroad

# simulator for the own checks, which take it from the environment
SIM := $(SIMULATOR) sim --threads 1
SIM_GATE_FLAGS := -nospecify
export SIM SIM_GATE_FLAGS

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(LAYOUT) --version 2>&1 | head -1)

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_MASTERS := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SLOW_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACRO_MASTERS),$(KIT_LIB)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis: the RTL list in, the netlist and its stages for the equivalence check out
run_synth = $(SYNTH) tools/synth.tcl $(BUILD) $(BUILD)/rtl.f $(THREADS) > $(BUILD)/synth.log 2>&1 \
  || { tail -20 $(BUILD)/synth.log; exit 1; }

# layout: one OpenROAD script a step, with the settings in the environment
run_layout = BUILD_DIR=$(BUILD) $(3) $(LAYOUT) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# layout picture: laypnr draws none, so OpenROAD reads the DEF
run_picture = QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) $(3) $(PICTURE) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# equivalence of the last netlist of the CI flow with the RTL
# the scan outputs are taken off both sides and scan_en is held at 0, since the RTL has no chains
# registers without a reset (bus stages, FIFO entries, products) may start in any state after reset
EQUIV_DIR = $(abspath $(BUILD))/equiv
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_CLOCKS = core_clk, lane0_clk, lane1_clk, lane2_clk, lane3_clk, ring_clk

.PHONY: equiv
equiv: $(BUILD)/7_global.noscan.v $(BUILD)/synth.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cd $(EQUIV_DIR) && $(SYNTH) ref --top tiadc_cal $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings in/findings.txt -o in/ref.v $(abspath $(RTL)) > ref.log 2>&1 \
	  || { tail -20 ref.log; exit 1; }
	cp $(BUILD)/7_global.noscan.v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tiadc_cal'"; \
	  echo "verilog_design2_top: 'tiadc_cal'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, lane0_rst_n: 0, lane1_rst_n: 0, lane2_rst_n: 0, lane3_rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -3 $(EQUIV_DIR)/run.log
