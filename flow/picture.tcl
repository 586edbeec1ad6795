set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  if {[file exists $platform/lef/$master.lef]} {
    read_lef $platform/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_def $build/$::env(STAGE).def
save_image -width 1600 $build/$::env(STAGE).png
save_image -width 640 $build/$::env(STAGE).small.png
