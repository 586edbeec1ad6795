# both corners and both modes, as the sign-off times them
# the first mode replaces the loaded one, so the functional constraints are read again as written
set fast_libs [list [flow_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $macro_masters {
  lappend fast_libs [flow_library $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib]
}
set slow_names [lmap lib [get_libs *] { get_name $lib }]
foreach lib $fast_libs { read_liberty $lib }
set fast_names [lmap lib [get_libs *fast*] { get_name $lib }]
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_names
  define_scene ${mode}_fast -mode $mode -liberty $fast_names
  read_sdc constraints/tiadc_cal.$mode.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
source $platform/setRC.tcl

# worst slacks of every scene, one line each
proc write_scene_slacks {file} {
  set report [open $file w]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts $report [format "%-10s wns %7.3f tns %9.3f hold_wns %7.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  close $report
}
