set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set_thread_count $::env(THREADS)

read_db $build/$::env(VIEW_STAGE).odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/tiadc_cal.lef
  exit
}

# one corner in the session
# with several corners loaded, the fast model would take the slow clock-to-output
source flow/libraries.tcl
read_corner_libraries $view

# the constraints without the slow library's driving cell, which would enter every arc of the model
set ::clock_tree_built 1
read_sdc $build/tiadc_cal.model.sdc
set_propagated_clock [all_clocks]
read_spef $views/tiadc_cal.$view.spef

write_timing_model -library_name tiadc_cal_$view $::env(CHECK_DIR)/written_$view.lib

# the block's own port timing in the same session, which also tells the arcs to leave out
source scripts/port_timing.tcl
write_port_timing $::env(CHECK_DIR)/block_$view.ports
