set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set step $::env(STEP)
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![file exists $::env(DESIGN)]} { fail "missing $::env(DESIGN)" }

# timing of one mode at one corner, one corner a session as the sign-off times them, in the tool that gives the
# constraints the sign-off's reference registers
if {$step eq "timing"} {
  set mode $::env(MODE)
  if {![file exists $::env(SPEF)]} { fail "missing $::env(SPEF)" }
  source flow/libraries.tcl
  read_corner_libraries $::env(CORNER)
  source flow/lef.tcl
  read_def $::env(DESIGN)

  # The constraints place the budgets at the clocks' mean arrival, which they measure on the parasitics read
  # before them. The timer keeps those nets' reduced models, so the file is read again afterwards.
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/tiadc_cal.$mode.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $::env(SPEF)

  report_parasitic_annotation
  puts [format "slack %s %s setup %.3f hold %.3f" $mode $::env(CORNER) [sta::worst_slack -max] [sta::worst_slack -min]]
  exit 0
}

# extraction of the layout, with the fill as grounded metal where a list of it is given
if {$step ne "extract"} { fail "STEP is extract or timing, not $step" }
source flow/lef.tcl
read_def $::env(DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(FILL_BOXES)] && $::env(FILL_BOXES) ne ""} {
  # The fill is drawn as stripes of VSS, whose shapes the extraction takes as ground next to every signal wire.
  set ground [$block findNet VSS]
  if {$ground eq "NULL"} { fail "no VSS net" }
  set wire [odb::dbSWire_create $ground ROUTED]
  set in [open $::env(FILL_BOXES)]
  set count 0
  while {[gets $in line] >= 0} {
    if {[llength $line] != 5} { fail "unparsed line in $::env(FILL_BOXES): $line" }
    lassign $line name left bottom right top
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
      if {$layers($name) eq "NULL"} { fail "no layer $name" }
    }
    odb::dbSBox_create $wire $layers($name) $left $bottom $right $top STRIPE
    incr count
  }
  close $in
  if {$count == 0} { fail "no fill in $::env(FILL_BOXES)" }
  puts "fill: $count boxes as VSS"
}

source flow/extraction.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(SPEF)

# copies for the slow and fast corners, with the capacitance unit scaled as the sign-off scales it
set in [open $::env(SPEF)]
set text [read $in]
close $in
if {![regexp {\*C_UNIT 1 PF} $text]} { fail "no *C_UNIT 1 PF in $::env(SPEF)" }
foreach corner {slow fast} scale $::env(EXTRACT_CAP_SCALE) {
  set out [open [file rootname $::env(SPEF)].$corner.spef w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
}
puts "wrote $::env(SPEF) and its slow and fast copies"
