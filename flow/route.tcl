set step $::env(ROUTE_STEP)
set from_db [expr {$step eq "global" ? "9_cts.odb" : "10_groute.odb"}]
source flow/load.tcl

# both corners and both modes against the built tree
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(EXTRACTION_RULES_HOOK)
source flow/extraction.tcl

# Metal2 carries most pin access and Metal3 the crossings of the bus column, so they are kept freer
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$step eq "global"} {
  global_route -congestion_report_file $build/10_groute.congestion.rpt -verbose

  # repair on the global routes
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  # antennas on the global routes
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  check_antennas -report_file $build/10_groute.antenna.rpt

  estimate_parasitics -global_routing
  set stage 10_groute
} else {
  detailed_route -output_drc $build/11_route.drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  check_antennas -report_file $build/11_route.antenna.rpt

  # the database goes out before extraction, which drops the router's patches
  write_db $build/11_route.odb
  write_def $build/11_route.def
  write_verilog $build/11_route.v
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $build/11_route.spef
  read_corner_spefs $build/11_route.spef
  set stage 11_route
}

write_scene_slacks $build/$stage.timing.rpt

if {$step eq "global"} {
  write_db $build/10_groute.odb
  write_guides $build/10_groute.guide
}
