# a DEF session of the ECO's stage, from the DEF that the calling script names in eco_def
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set stage $::env(ECO_STAGE)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set_thread_count $::env(THREADS)
source flow/lef.tcl
read_def $build/$stage.$eco_def.def
