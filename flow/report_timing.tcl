# slack of a placed database in one mode, from that mode's own constraints
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

read_db $build/$::env(STAGE).odb
read_liberty [flow_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty [flow_library $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib]
}
read_sdc constraints/tiadc_cal.$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $build/$::env(STAGE).$mode.timing.rpt w]
puts $report [format "wns %.3f" [sta::worst_slack -max]]
puts $report [format "tns %.3f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns %.3f" [sta::worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -format end > $build/$::env(STAGE).$mode.paths.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $build/$::env(STAGE).$mode.paths.rpt
