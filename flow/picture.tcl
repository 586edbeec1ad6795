set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
source flow/lef.tcl
read_def $build/$::env(STAGE).def

# floorplan view
# Instance names are left out because the viewer puts a name only where it fits, which at this width leaves one
# memory's name alone over the logic. Wires and filler cells are left out too, since after routing they cover the
# memories and the bus column, while the cells, the supply straps and the pins stay.
save_image -width 1200 \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {Instances/Physical/* false} \
  $build/$::env(STAGE).png
