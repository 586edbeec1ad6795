set views $::env(VIEWS_DIR)
set check $::env(CHECK_DIR)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

# the delivered abstract and model, placed alone in a top of the same ports
read_lef $platform/lef/sg13g2_tech.lef
puts "views loaded from here"
read_lef $views/tiadc_cal.lef
read_liberty $views/tiadc_cal_$corner.lib

set master [[ord::get_db] findMaster tiadc_cal]
if {$master eq "NULL"} {
  puts "FAIL no tiadc_cal in $views/tiadc_cal.lef"
  exit 1
}
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses [$mterm getName] {}
    dict set directions [$mterm getName] $direction
  }
}
set out [open $check/model_top.v w]
puts $out "module tiadc_cal_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $out "  [dict get $directions $base] $range$base;"
}
puts $out "  tiadc_cal block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $check/model_top.v
link_design tiadc_cal_top

# the delivered constraints without the driving cell, which the model leaves out as well
set in [open $views/tiadc_cal.func.$corner.sdc]
set out [open $check/model_$corner.sdc w]
foreach line [split [read $in] "\n"] {
  if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $in
close $out
read_sdc $check/model_$corner.sdc

source scripts/port_timing.tcl
write_port_timing $check/model_$corner.ports
