source flow/corner_load.tcl

# lane figures as the lane report takes them, derates included
proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc lane_paths {ports path_delay} {
  set result {slack {} latency {} delay {}}
  foreach end [find_timing_paths -from $ports -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 1] {
    dict lappend result slack [get_property $end slack]
    dict lappend result latency [sta::time_sta_ui [$end target_clk_delay]]
    set points [get_property $end points]
    dict lappend result delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  }
  if {[llength [dict get $result slack]] != 13} { error "[llength [dict get $result slack]] capture paths" }
  return $result
}

proc lane_figures {lane} {
  set ports [get_ports [list lane${lane}_data* lane${lane}_frame]]
  set setup [lane_paths $ports max]
  set hold [lane_paths $ports min]
  list [tcl::mathfunc::min {*}[dict get $setup latency]] [tcl::mathfunc::max {*}[dict get $hold latency]] \
    [spread [dict get $hold latency]] [spread [dict get $setup delay]] \
    [tcl::mathfunc::min {*}[dict get $setup slack]] [tcl::mathfunc::min {*}[dict get $hold slack]]
}

# branch cells
# The head inverter drives the capture wire, and the leaves (two, or three where a clone was added) drive the
# flops. Every option sets each cell of every lane to one size of its list, and the lanes, on clocks of their
# own, are read apart.
set choices {
  capture_delay1 {sg13g2_inv_16 sg13g2_inv_8}
  capture_leaf0 {sg13g2_inv_16 sg13g2_inv_8}
  capture_leaf1 {sg13g2_inv_16 sg13g2_inv_8}
  capture_leaf2 {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2}
}
set original {}
foreach lane {0 1 2 3} {
  foreach {suffix sizes} $choices {
    set inst [$block findInst lane${lane}_$suffix]
    if {$inst ne "NULL"} { dict set original [$inst getName] [[$inst getMaster] getName] }
  }
}

proc set_size {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    unset_dont_touch [$inst getName]
    replace_cell [$inst getName] $master
  }
}

proc report_lanes {table label} {
  global block choices corner
  foreach lane {0 1 2 3} {
    set sizes {}
    foreach {suffix options} $choices {
      set inst [$block findInst lane${lane}_$suffix]
      lappend sizes [expr {$inst eq "NULL" ? "-" : [string map {sg13g2_inv_ {}} [[$inst getMaster] getName]]}]
    }
    puts $table "$lane [join $sizes /] $corner [join [lmap value [lane_figures $lane] { format %.4f $value }]] $label"
  }
}

# every combination, by counting through the lists
set table [open $::env(TRIM_OUT) w]
puts $table "# lane sizes corner insertion_min insertion_max skew spread setup hold"
report_lanes $table layout
set lists [dict values $choices]
set index [lrepeat [llength $lists] 0]
while 1 {
  dict for {name master} $original {
    set suffix [regsub {^lane\d_} $name {}]
    set position [lsearch [dict keys $choices] $suffix]
    set_size [$block findInst $name] [lindex [lindex $lists $position] [lindex $index $position]]
  }
  report_lanes $table option
  set digit 0
  while {$digit < [llength $lists]} {
    lset index $digit [expr {[lindex $index $digit] + 1}]
    if {[lindex $index $digit] < [llength [lindex $lists $digit]]} break
    lset index $digit 0
    incr digit
  }
  if {$digit == [llength $lists]} break
}
close $table
