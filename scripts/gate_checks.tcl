source flow/corner_load.tcl

# clock-gating checks of every gate, as setup and hold of its enable against its clock pin
# Inferred gates come from synthesis (clockgate$N), the others are the wrappers' own.
set margin [expr {[info exists ::env(GATE_MARGIN)] ? $::env(GATE_MARGIN) : 0.0}]
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates] == 0} {
  puts "FAIL no clock gate in the design"
  exit 1
}

set failed 0
foreach kind {inferred wrapper} {
  set worst_setup 1e9
  set worst_hold 1e9
  set count 0
  foreach gate $gates {
    set name [get_full_name $gate]
    if {([string match clockgate* $name] ? "inferred" : "wrapper") ne $kind} continue
    set enable [get_pins $name/GATE]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $enable -path_delay $delay] 0]
      if {$path eq ""} {
        puts "FAIL $name/GATE has no $delay path in $mode at $corner"
        exit 1
      }
      set slack [get_property $path slack]
      if {$delay eq "max"} {
        if {$slack < $worst_setup} { set worst_setup $slack; set setup_gate $name }
      } else {
        if {$slack < $worst_hold} { set worst_hold $slack; set hold_gate $name }
      }
    }
    incr count
  }
  if {$count == 0} continue
  puts [format "%-8s %-5s %-5s gates %3d  setup %7.3f (%s)  hold %7.3f (%s)" $kind $mode $corner $count \
    $worst_setup $setup_gate $worst_hold $hold_gate]
  if {$worst_setup < $margin || $worst_hold < $margin} { set failed 1 }
}

if {$failed} {
  puts "FAIL a clock-gating check under $margin ns in $mode at $corner"
  exit 1
}

# places: out of the bus column, and each inferred gate's distance from the centroid of its registers, through the
# buffers under it
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bus_left [[odb::dbDoubleProperty_find $block bus_left] getValue]
set bus_right [[odb::dbDoubleProperty_find $block bus_right] getValue]
set distances {}
foreach gate $gates {
  set inst [$block findInst [get_full_name $gate]]
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) < $bus_right && [$box xMax] / double($dbu) > $bus_left} {
    puts "FAIL [$inst getName] lies in the bus column"
    exit 1
  }
  if {![string match clockgate* [$inst getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  lassign [$inst getLocation] x y
  lappend distances [expr {hypot($x - $sum_x / $count, $y - $sum_y / $count) / $dbu}]
}
set distances [lsort -real $distances]
puts [format "inferred gates from the centroid of their registers: median %.1f um, largest %.1f um; none in the bus column" \
  [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
puts "PASS"
