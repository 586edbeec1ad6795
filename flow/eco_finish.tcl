set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set stage $::env(ECO_STAGE)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set_thread_count $::env(THREADS)
source flow/lef.tcl
read_def $build/$stage.spliced.def

check_antennas -report_file $build/$stage.antenna.rpt

# fill, and supplies, whose rules a DEF does not carry
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
check_placement -verbose

write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
