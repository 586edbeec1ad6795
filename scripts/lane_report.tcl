set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set design $::env(DESIGN)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tiadc_cal.func.sdc"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# design
foreach file [list $design $sdc] {
  if {![file exists $file]} { fail "missing $file" }
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  source flow/lef.tcl
  read_def $design
}

# corners
source flow/libraries.tcl
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  read_corner_libraries $corner -corner $corner
}
puts "libraries: $library_set"

read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
# a corner without its own SPEF (SPEF_SLOW, SPEF_TYP, SPEF_FAST) is estimated from the placement
source $platform/setRC.tcl
set estimated {}
foreach corner $corners {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} {
    if {![file exists $::env($name)]} { fail "missing $::env($name)" }
    read_spef -corner $corner $::env($name)
  } else {
    lappend estimated $corner
  }
}
if {[llength $estimated]} {
  estimate_parasitics -placement
  puts "parasitics estimated from placement at: $estimated"
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# lane capture flops
# the 13 pins of a lane must reach 13 registers on its own clock, one each
set lanes {0 1 2 3}
foreach lane $lanes {
  set ports [get_ports [list lane${lane}_data* lane${lane}_frame]]
  if {[llength $ports] != 13} { fail "lane $lane has [llength $ports] pins, not 13" }
  set starts {}
  set flops {}
  foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    if {$clock eq "NULL" || $clock eq "" || [get_name $clock] ne "lane${lane}_clk"} {
      fail "[get_full_name [get_property $end endpoint]] is not captured on lane${lane}_clk"
    }
    lappend starts [get_full_name [get_property $end startpoint]]
    lappend flops [get_full_name [get_property $end endpoint]]
  }
  if {[llength $flops] != 13 || [llength [lsort -unique $starts]] != 13} {
    fail "lane $lane pins reach [llength $flops] registers from [llength [lsort -unique $starts]] pins"
  }
  dict set capture $lane $ports
}

# Every figure is read off the capture paths as timed in the mode, derates included. The skew is taken over
# the late clock arrivals alone (those of the hold checks), so the derate adds 5% of the skew and not 5% of
# the insertion delay. A flop on the clock port itself has no tree above it and is failed by name.
proc lane_paths {ports corner path_delay} {
  set result {slack {} latency {} delay {} bare {}}
  foreach end [find_timing_paths -from $ports -path_delay $path_delay -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
    dict lappend result slack [get_property $end slack]
    dict lappend result latency [sta::time_sta_ui [$end target_clk_delay]]
    set points [get_property $end points]
    dict lappend result delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {[llength [[$end target_clk_path] pins]] <= 2} {
      dict lappend result bare [get_full_name [get_property $end endpoint]]
    }
  }
  if {[llength [dict get $result slack]] != 13} { fail "[llength [dict get $result slack]] capture paths at $corner" }
  return $result
}

set results {}
foreach lane $lanes {
  foreach corner $corners {
    set setup [lane_paths [dict get $capture $lane] $corner max]
    set hold [lane_paths [dict get $capture $lane] $corner min]
    dict set results $lane $corner [dict create \
      skew [spread [dict get $hold latency]] \
      insertion_min [tcl::mathfunc::min {*}[dict get $setup latency]] \
      insertion_max [tcl::mathfunc::max {*}[dict get $hold latency]] \
      spread [spread [dict get $setup delay]] \
      setup [tcl::mathfunc::min {*}[dict get $setup slack]] \
      hold [tcl::mathfunc::min {*}[dict get $hold slack]] \
      no_tree [dict get $setup bare]]
  }
}

# lane table
# typical is shown, and only the slow and fast corners are judged
set skew_limit 0.150
set insertion_low 0.6
set insertion_high 1.2
set spread_limit 0.3
set failures 0
puts ""
puts [format "%-5s %-6s %9s %21s %10s %10s %10s  %s" lane corner "skew ps" "insertion ns" "spread ns" "setup ns" "hold ns" verdict]
foreach lane $lanes {
  foreach corner $corners {
    set row [dict get $results $lane $corner]
    set misses {}
    if {[llength [dict get $row no_tree]]} { lappend misses "no clock tree ([llength [dict get $row no_tree]] flops)" }
    if {[dict get $row skew] > $skew_limit} { lappend misses skew }
    if {[dict get $row insertion_min] < $insertion_low || [dict get $row insertion_max] > $insertion_high} { lappend misses insertion }
    if {[dict get $row spread] > $spread_limit} { lappend misses spread }
    if {[dict get $row setup] < 0} { lappend misses setup }
    if {[dict get $row hold] < 0} { lappend misses hold }
    if {$corner eq "typ"} {
      set verdict [expr {[llength $misses] ? "(misses [join $misses {, }])" : "-"}]
    } elseif {[llength $misses]} {
      set verdict "FAIL [join $misses {, }]"
      incr failures
    } else {
      set verdict PASS
    }
    puts [format "%-5s %-6s %9.0f %10.3f to %7.3f %10.3f %10.3f %10.3f  %s" $lane $corner \
      [expr {1000 * [dict get $row skew]}] [dict get $row insertion_min] [dict get $row insertion_max] \
      [dict get $row spread] [dict get $row setup] [dict get $row hold] $verdict]
  }
}

# core clock
# The late arrival at each sink, taken as the worst over the corners, is the slow corner's, so core_clk is
# judged there alone. The memories' clock pins count as sinks.
set sinks [all_registers -clock core_clk -clock_pins]
set memory_pins {}
foreach inst [get_cells *] {
  if {[get_property [get_property $inst liberty_cell] is_memory]} {
    lappend memory_pins {*}[get_pins -of_objects $inst -filter "is_register_clock"]
  }
}
set sinks [lsort -unique [concat $sinks $memory_pins]]
set arrivals {}
foreach pin $sinks {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { fail "no core_clk arrival at [get_full_name $pin]" }
  lappend arrivals [sta::time_sta_ui [$path arrival]]
}
if {[llength $arrivals] == 0} { fail "no core_clk sinks" }
set bare 0
foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[get_property $pin is_register_clock]} { incr bare }
}
set skew [spread $arrivals]
set insertion [tcl::mathfunc::max {*}$arrivals]
set misses {}
if {$bare} { lappend misses "no clock tree ($bare sinks on the pin net)" }
if {$skew > 0.6} { lappend misses skew }
if {$insertion > 2.7} { lappend misses insertion }
if {[llength $misses]} {
  set verdict "FAIL [join $misses {, }]"
  incr failures
} else {
  set verdict PASS
}
puts ""
puts [format "%-10s %-6s %6s %9s %12s  %s" clock corner sinks "skew ns" "insertion ns" verdict]
puts [format "%-10s %-6s %6d %9.3f %12.3f  %s" core_clk slow [llength $arrivals] $skew $insertion $verdict]
puts "sinks include [llength $memory_pins] memory clock pins"

puts ""
if {$failures} {
  puts "FAIL $failures rows out of budget"
  exit 1
}
puts PASS
