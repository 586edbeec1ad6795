set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set_thread_count $::env(THREADS)

# one corner and one mode a session, on the sign-off's parasitics of the layout
# LIBRARIES=signoff reads what the sign-off reads, the platform's copies where it has them, and
# LIBRARIES=kit the kit's own release, which the flow reads. The two releases differ by up to 90 ps in a
# capture branch and 30 ps in hold at the fast corner.
read_db $::env(TRIM_DB)
set libraries [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
set library_set [expr {[info exists ::env(LIBRARIES)] ? $::env(LIBRARIES) : "signoff"}]
if {$library_set ni {signoff kit}} { error "LIBRARIES is signoff or kit, not $library_set" }
proc library {kit_folder name} {
  set platform_copy $::env(PLATFORM_DIR)/lib/$name.lib
  expr {$::library_set eq "signoff" && [file exists $platform_copy] ? $platform_copy : "$kit_folder/$name.lib"}
}
read_liberty [library $kit/sg13g2_stdcell/lib sg13g2_stdcell_[lindex $libraries 0]]
foreach master $macro_masters {
  read_liberty [library $kit/sg13g2_sram/lib ${master}_[lindex $libraries 1]]
}
read_spef $::env(TRIM_SPEF)
set ::clock_tree_built 1
read_sdc constraints/tiadc_cal.$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
