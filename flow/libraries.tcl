# cell and memory libraries of one corner
# The sign-off reads the platform's copies of the kit's libraries where the platform has them, which are an
# earlier release than the kit's own that synthesis and the layout steps read. The two releases place a capture
# branch up to 90 ps apart and read hold up to 70 ps apart at the fast corner. LIBRARIES=signoff, the default,
# reads what the sign-off reads, and LIBRARIES=kit the kit's release.
set library_set [expr {[info exists ::env(LIBRARIES)] ? $::env(LIBRARIES) : "signoff"}]
if {$library_set ni {signoff kit}} { error "LIBRARIES is signoff or kit, not $library_set" }

proc read_corner_libraries {corner args} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
  set names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  lassign [dict get $names $corner] cells memories
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
  foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    lappend files $kit/sg13g2_sram/lib/${master}_$memories.lib
  }
  foreach file $files {
    set copy $platform/lib/[file tail $file]
    if {$::library_set eq "signoff" && [file exists $copy]} { set file $copy }
    read_liberty {*}$args $file
  }
}

# the flow's own steps
# Synthesis and layout read the kit's release unless the build sets FLOW_LIBRARIES=signoff, as the 640 MS/s grade
# does, so that the grade is placed and timed on what its sign-off reads.
set flow_library_set [expr {[info exists ::env(FLOW_LIBRARIES)] ? $::env(FLOW_LIBRARIES) : "kit"}]
if {$flow_library_set ni {signoff kit}} { error "FLOW_LIBRARIES is signoff or kit, not $flow_library_set" }

proc flow_library {file} {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
  set copy $platform/lib/[file tail $file]
  if {$::flow_library_set eq "signoff" && [file exists $copy]} { return $copy }
  return $file
}
