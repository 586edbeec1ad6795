set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/libraries.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set_thread_count $::env(THREADS)

# design
if {[info exists from_db]} {
  read_db $build/$from_db
} else {
  source flow/lef.tcl
}
read_liberty [flow_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  read_liberty [flow_library $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib]
}
if {![info exists from_db]} {
  read_verilog $build/synth.v
  link_design tiadc_cal
}

# constraints
# the layout leaves scan_en and test_mode free so that shift paths are timed and repaired too
read_sdc constraints/tiadc_cal.func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival core_clk] 0.0 [get_ports {scan_en test_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists from_db]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
