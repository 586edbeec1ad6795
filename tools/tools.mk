SYNTH := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIV := eqcheck
PICTURE := openroad

# clock tree: the capture wire's least length, the bound on tree skew and the slew aim at the register clock pins use
# the layout tool's own options, and so does building a clock pin's set latency as skew (the memory clock pins of the
# 640 MS/s grade)
CAPTURE_WIRE_HOOK := tools/capture_wire.tcl
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
CTS_LATENCY_ARGS := -latency_as_skew
export CAPTURE_WIRE_HOOK CTS_TOOL_ARGS CTS_LATENCY_ARGS

# routing and ECO: the estimates read the extraction rules through the layout tool's own command
EXTRACTION_RULES_HOOK := tools/extraction_rules.tcl
export EXTRACTION_RULES_HOOK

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

# the constraints view, its check and the fill bound's timing in OpenROAD, where the sign-off's SDC helper takes the
# same branch as in the sign-off: read by laypnr, the helper counts the memories' clock pins among the tree's sinks,
# since laypnr marks no memory instance as a macro, and may then count the port budgets from another register
run_sdc_timing = BUILD_DIR=$(BUILD) $(3) $(PICTURE) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# extraction as the sign-off runs it, with OpenRCX in OpenROAD
# laypnr's own extraction of the R08 layout differs from the sign-off's parasitics, which OpenROAD's matches exactly
run_extraction = BUILD_DIR=$(BUILD) $(3) $(PICTURE) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# equivalence of the last netlist of the CI flow with the RTL
# the checker refuses a path through a symbolic link, so the folder is resolved
EQUIV_NETLIST ?= $(BUILD)/8_detail.v
EQUIV_DIR = $(or $(realpath $(BUILD)),$(error no build folder $(BUILD)))/equiv
EQUIV_CLOCKS = core_clk, lane0_clk, lane1_clk, lane2_clk, lane3_clk, ring_clk
EQUIV_RESETS = core_rst_n: 0, lane0_rst_n: 0, lane1_rst_n: 0, lane2_rst_n: 0, lane3_rst_n: 0, ring_rst_n: 0
EQUIV_BUDGET = 420

# with inferred clock gates the job reads the synthesis's hints, which hold its stages, and proves the gates as
# enables
EQUIV_HINTS = $(if $(filter 1,$(CLOCK_GATING)),hints,stages)
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(BUILD)/synth.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in

# reference, which must hold no undriven net or z, since the job lets any x pass
	cd $(EQUIV_DIR) && $(SYNTH) ref --top tiadc_cal $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings in/findings.txt -o in/ref.v $(abspath $(RTL)) > ref.log 2>&1 \
	  || { tail -20 ref.log; exit 1; }
	! grep -E '^(undriven|z) ' $(EQUIV_DIR)/in/findings.txt

# netlist without the scan outputs, and the stages of the same synthesis as hints
	perl -0777 -pe 's/(module tiadc_cal\s*\(.*?\);)/(my $$ports = $$1) =~ s{\bscan_out\s*,\s*|,\s*scan_out\b}{}; $$ports/se;' \
	  -e 's/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/$(EQUIV_HINTS) $(EQUIV_DIR)/in/stages

# job
# golden_x is dont_care because the reference holds x (a read past the end of u_lms.tap_state, and
# case defaults). Under free the search finds no relation between the registers and gives no answer.
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tiadc_cal'"; \
	  echo "verilog_design2_top: 'tiadc_cal'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {$(EQUIV_RESETS)}"; \
	  echo "reset_cycles: 1"; \
	  echo "hints: ['in/stages']"; \
	  $(if $(filter 1,$(CLOCK_GATING)),echo "clock_gates: as_enables";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml

# check, where only exit 0 passes
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h -o 'Verdict: [A-Z]* (exit [0-9]*)' $(EQUIV_DIR)/run.log

# a job of two netlists of the block with their registers paired by name: first and second file, then more keys
paired_job = echo "input_paths: ['in/$(1)', 'in/$(2)']"; \
  echo "verilog_design1_top: 'tiadc_cal'"; \
  echo "verilog_design2_top: 'tiadc_cal'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
  echo "registers: paired"; \
  echo "clock: [$(EQUIV_CLOCKS)]"; \
  echo "control_rule: off"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(REGISTER_DIFF_BUDGET)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'check.log'"

# registers whose next state differs between two synthesized netlists, compared register by register
# The checker ends with no answer and lists the points that differ. tools/register_diff.py accepts only that end,
# with every point a register's data pin and none undecided. Arguments: old netlist, new netlist, folder, list.
REGISTER_DIFF_BUDGET = 600
run_register_diff = rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/old.v && cp $(2) $(3)/in/new.v && \
  { $(call paired_job,old.v,new.v); echo "search: points"; echo "max_reported_differences: 1000"; } > $(3)/job.yaml && \
  ( cd $(3) && $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit ) && \
  tools/register_diff.py $(3)/report.json $$(cat $(3)/exit) > $(4).new && mv $(4).new $(4)

# the patch applied to the old synthesized netlist, proved equal to the new one register by register; only exit 0
# passes. Arguments: new netlist, patched netlist, folder.
run_patch_check = rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/new.v && cp $(2) $(3)/in/patched.v && \
  { $(call paired_job,new.v,patched.v); } > $(3)/job.yaml && \
  { ( cd $(3) && $(EQUIV) --config job.yaml > run.log 2>&1 ) || { tail -20 $(3)/run.log; exit 1; }; } && \
  grep -h -o 'Verdict: [A-Z-]* (exit [0-9]*)' $(3)/run.log
