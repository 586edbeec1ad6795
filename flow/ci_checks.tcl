# gates of the CI flow on a placed database, in one mode
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
read_db $build/$::env(STAGE).odb
read_liberty [flow_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty [flow_library $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib]
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

# constraints that match nothing
# every query of the mode's SDC must find something, so each is wrapped to count its misses
set misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::ci_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::ci_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::misses "QUERY $args" }
    return $found
  }]
}
read_sdc constraints/tiadc_cal.$mode.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ::ci_$query $query
}
foreach miss $misses { lappend faults "constraint matches nothing: $miss" }

# unconstrained endpoints and other gaps
# asynchronous resets have a maximum delay in place of an input delay, and the scan input of a
# chain's first flop is open in functional mode, where scan_en holds it off
with_output_to_variable gaps { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }
if {[string trim $gaps] ne ""} { lappend faults "check_setup: [string trim $gaps]" }
foreach check {-unconstrained_endpoints -no_input_delay -no_output_delay} {
  with_output_to_variable found { check_setup -verbose $check }
  foreach line [lrange [split [string trim $found] "\n"] 1 end] {
    set name [string trim $line]
    if {[regexp {_rst_n$} $name] && $check eq "-no_input_delay"} continue
    if {$mode eq "func" && [string match */SCD $name]} continue
    lappend faults "check_setup $check: $name"
  }
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name is off the manufacturing grid" }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# supplies: every supply pin on VDD or VSS, and both grids whole with the memories' pins on them
# cells sit on their rails only after detailed placement, so the grid is checked as at the floorplan
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "grid $net: $message" }
}

foreach fault [lrange $faults 0 49] { puts "FAIL $fault" }
if {[llength $faults]} {
  puts "[llength $faults] faults in mode $mode"
  exit 1
}
puts "no faults in mode $mode"
