set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set_thread_count $::env(THREADS)

# one corner and one mode a session, on the sign-off's parasitics of the layout
read_db $::env(TRIM_DB)
source flow/libraries.tcl
read_corner_libraries $corner
read_spef $::env(TRIM_SPEF)
set ::clock_tree_built 1
read_sdc constraints/tiadc_cal.$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
