set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set signoff_report $::env(SIGNOFF_REPORT)
set check $::env(CHECK_DIR)
set tolerance 0.005

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# delivered netlist and parasitics of the corner
source flow/lef.tcl
set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cells memories
source flow/libraries.tcl
read_corner_libraries $corner
puts "views loaded from here"
read_verilog $views/tiadc_cal.v
link_design tiadc_cal
read_spef $views/tiadc_cal.$corner.spef

# the source constraints, as the sign-off reads them, for reference
source scripts/port_timing.tcl
set figures_file $check/sdc_reference_${mode}_$corner.txt
set ports_file $check/sdc_reference_${mode}_$corner.ports
if {$::env(SDC_SOURCE) eq "constraints"} {
  set ::clock_tree_built 1
  read_sdc constraints/tiadc_cal.$mode.sdc
  set_propagated_clock [all_clocks]
  set out [open $figures_file w]
  puts $out [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  close $out
  write_port_slacks $ports_file
  exit
}

# every exception in a group of lines that a comment opens
set sdc $views/tiadc_cal.$mode.$corner.sdc
if {![file exists $sdc]} { fail "missing $sdc" }
set in [open $sdc]
set commented 0
set number 0
foreach line [split [read $in] "\n"] {
  incr number
  if {[string trim $line] eq ""} {
    set commented 0
  } elseif {[string match "#*" $line]} {
    set commented 1
  } elseif {!$commented && [regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_disable_timing|set_clock_groups)\M} $line]} {
    fail "$sdc line $number: exception without a comment: $line"
  }
}
close $in

# the mode from its delivered file alone
read_sdc $sdc
set figures [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
write_port_slacks $check/sdc_view_${mode}_$corner.ports

# against the source in the same kind of session, port by port
foreach file [list $figures_file $ports_file] {
  if {![file exists $file]} { fail "missing $file" }
}
set in [open $figures_file]
set reference [string trim [read $in]]
close $in
set worst_port 0.0
set port_misses {}
set in [open $ports_file]
set seen [open $check/sdc_view_${mode}_$corner.ports]
while {[gets $in expected] >= 0} {
  if {[gets $seen found] < 0 || [lindex $found 0] ne [lindex $expected 0]} { fail "port lists differ at [lindex $expected 0]" }
  foreach want [lrange $expected 1 end] got [lrange $found 1 end] {
    if {($want eq "-") != ($got eq "-")} {
      lappend port_misses "[lindex $expected 0] timed in one file only"
    } elseif {$want ne "-" && abs($want - $got) > $worst_port} {
      set worst_port [expr {abs($want - $got)}]
      if {$worst_port > $tolerance} { lappend port_misses "[lindex $expected 0] $got for $want" }
    }
  }
}
close $in
close $seen

# against the sign-off's figures, from the run that extracted the delivered parasitics
# The sign-off gives no total negative slack, only that no slack is negative.
if {![file exists $signoff_report]} { fail "missing $signoff_report" }
set in [open $signoff_report]
set text [read $in]
close $in
set signoff {}
foreach figure [list setup_slack_${mode}_${cells}_ns hold_slack_${mode}_${cells}_ns] {
  if {![regexp "\"$figure\":\\s*(\[-0-9.eE+\]+)" $text -> value]} { fail "no $figure in $signoff_report" }
  lappend signoff $value
}
lassign $signoff signoff_wns signoff_hold

proc compare {names figures expected} {
  set misses {}
  foreach name $names view $figures figure $expected {
    if {abs($view - $figure) > $::tolerance} { lappend misses $name }
  }
  return [expr {[llength $misses] ? "FAIL [join $misses {, }] beyond $::tolerance ns" : "PASS"}]
}

# a miss against the sign-off's figures that the pending list names leaves the check open
set listed 0
set in [open signoff/pending]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "views-sdc-$mode-$corner"} { set listed 1 }
}
close $in

puts [format "%-6s %-6s %-11s %9s %9s %9s  %s" mode corner source "wns ns" "tns ns" "hold ns" verdict]
puts [format "%-6s %-6s %-11s %9.3f %9.3f %9.3f" $mode $corner view {*}$figures]
set against_source [compare {wns tns hold} $figures $reference]
puts [format "%-6s %-6s %-11s %9.3f %9.3f %9.3f  %s" $mode $corner constraints {*}$reference $against_source]
set against_signoff [compare {wns hold} [list [lindex $figures 0] [lindex $figures 2]] $signoff]
if {$listed && $against_signoff ne "PASS"} { set against_signoff "LISTED [string range $against_signoff 5 end]" }
puts [format "%-6s %-6s %-11s %9.3f %9s %9.3f  %s" $mode $corner sign-off $signoff_wns - $signoff_hold $against_signoff]
puts [format "ports: largest slack difference %.4f ns" $worst_port]
foreach miss [lrange $port_misses 0 9] { puts "FAIL port $miss" }
if {[llength $port_misses] || $against_source ne "PASS" || [string match FAIL* $against_signoff]} {
  puts "FAIL $mode $corner"
  exit 1
}
if {[string match LISTED* $against_signoff]} {
  puts "OPEN $mode $corner, the miss against the sign-off's figures is listed in signoff/pending"
} else {
  puts PASS
}
