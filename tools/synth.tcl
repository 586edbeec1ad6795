lassign $argv out_dir rtl_list threads
set rtl_files [split [string trim [read [open $rtl_list]]] "\n"]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/libraries.tcl
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count $threads

# libraries, the macros last
read_liberty [flow_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  read_liberty [flow_library $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib]
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells kept for the layout
# scan flops come in after the floorplan, and clock gates only where the wrappers place them
set_dont_use -unless_named {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate*}

# registers stay as written
# the layout and the sign-off checks pair registers by name with the source, so none is dropped, merged or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top tiadc_cal -unit_per_file -ignore_assertions {*}$rtl_files
link_design
set_dont_touch [get_cells -hierarchical *u_gate]
read_sdc -read_dir /opt/signoff constraints/tiadc_cal.func.sdc

# clock gates inferred on registers with a hold condition, release 1.7 only
# The enables behind the test-mode reset bypass count as timed only where the reset ports are timed, which the
# gating constraints add for this synthesis alone.
set clock_gating [expr {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING)}]
if {$clock_gating} {
  read_sdc $::env(CLOCK_GATING_SDC)
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(CLOCK_GATING_MIN_BITS) -max_bits $::env(CLOCK_GATING_MAX_BITS) \
    -not_behind_gates -except $::env(CLOCK_GATING_EXCEPT)
}

# effort by grade: high builds at medium too and keeps the smaller netlist at the clock
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_cells.rpt
write_register_record $out_dir/registers.txt
write_netlist $out_dir/synth.v
if {$clock_gating} {
  write_hints $out_dir/hints
}
