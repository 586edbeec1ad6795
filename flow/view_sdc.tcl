set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set source_sdc constraints/tiadc_cal.$mode.sdc
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# routed block at one corner, on the delivered parasitics of that corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
source flow/lef.tcl
read_def $build/$::env(VIEW_STAGE).def
set names [dict create slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cells memories
source flow/libraries.tcl
read_corner_libraries $corner
read_spef $views/tiadc_cal.$corner.spef

# recording
# Every constraint command of the source is run as usual and recorded with its arguments, unless a procedure
# of the sign-off helper gave it. Object lists are written back as the query that made them, so the delivered
# file keeps the source's patterns. A wrapper calls through eval, since OpenSTA reads each calling frame's command
# as a list to name the constraint's line.
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_input_transition set_load
  set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_fanout set_max_capacitance group_path}
set query_commands {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers}
set queries [dict create]
set recorded {}
set recording 0

foreach command $query_commands {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [eval [linsert $args 0 ::original_COMMAND]]
    if {$::recording && [info level] == 1 && $result ne "" && ![dict exists $::queries $result]} {
      dict set ::queries $result "\[COMMAND[expr {[llength $args] ? " [join [lmap arg $args { list $arg }]]" : ""}]\]"
    }
    return $result
  }]
}
foreach command $sdc_commands {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [eval [linsert $args 0 ::original_COMMAND]]
    if {$::recording && [info level] == 1} { lappend ::recorded [list command COMMAND $args] }
    return $result
  }]
}

# source, a whole command at a time
# comments at the outer level are kept, the sign-off helper is read but not written out
set ::clock_tree_built 1
set in [open $source_sdc]
set text ""
set recording 1
foreach line [split [read $in] "\n"] {
  if {$text eq "" && [regexp {^\s*#} $line]} {
    lappend recorded [list comment [string trim $line]]
    continue
  }
  if {$text eq "" && [string trim $line] eq ""} {
    lappend recorded [list blank]
    continue
  }
  append text $line "\n"
  if {[info complete $text]} {
    uplevel #0 $text
    set text ""
  }
}
close $in
set recording 0
if {[string trim $text] ne ""} { fail "incomplete command at the end of $source_sdc" }
set_propagated_clock [all_clocks]
# arrivals searched once, late and early, before the reference pins' are read
sta::worst_slack -max
sta::worst_slack -min

# reference pins
# A budget that counts from a register's clock arrival is written as a plain number against the clock: an input
# delay gains the arrival, an output delay loses it. The reference pin launches inputs, late for -max and early
# for -min. It captures outputs, and there the timer also credits the clock reconvergence between the reference
# pin and the launching register, so each output takes its own number, from the worst path to it.
proc pin_arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
  if {$path eq "NULL"} { fail "no clock arrival at [get_full_name $pin]" }
  return [sta::time_sta_ui [$path arrival]]
}

# OpenROAD's path end gives no reconvergence credit, so it is read from the report of the same path
proc capture_arrival {port clock min_max fallback} {
  foreach end [find_timing_paths -to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set end_clock [get_property $end endpoint_clock]
    if {$end_clock ne "NULL" && $end_clock ne "" && [get_name $end_clock] eq $clock} {
      # the report's search frees this path end, so its latency is read first
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      with_output_to_variable report [list report_checks -to $port -path_delay $min_max -group_path_count 1 \
        -endpoint_path_count 1 -format full -digits 6]
      if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> credit]} {
        fail "no clock reconvergence line in the report of the path to [get_full_name $port]"
      }
      return [expr {$latency + $credit}]
    }
  }
  return $fallback
}

set references [dict create]
proc resolve {command arguments} {
  set index [lsearch -exact $arguments -reference_pin]
  if {$index < 0} { return [list $arguments] }
  set pin [lindex $arguments $index+1]
  if {![regexp {_p_Pin$} $pin]} { set pin [::original_get_pins $pin] }
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  if {[regexp {_p_Clock$} $clock]} { set clock [get_name $clock] }
  set arguments [lreplace $arguments $index $index+1]
  set flags [lsearch -all -inline -regexp $arguments {^-(max|min)$}]
  if {![llength $flags]} {
    set flags {-max -min}
    set arguments [linsert $arguments 0 -max]
  }
  set ports [lindex $arguments end]
  set delay [lindex $arguments end-1]
  set lines {}
  foreach flag $flags {
    set check [string range $flag 1 end]
    set options [lmap arg [lrange $arguments 0 end-2] { if {$arg in {-max -min}} { set flag } else { set arg } }]
    if {$command eq "set_input_delay"} {
      set arrival [pin_arrival $pin $check]
      dict set ::references $clock $check $arrival
      lappend lines [concat $options [list [format %.4f [expr {$delay + $arrival}]] $ports]]
      continue
    }
    set min_max [expr {$check eq "max" ? "min" : "max"}]
    set arrival [pin_arrival $pin $min_max]
    dict set ::references $clock $min_max $arrival
    set groups [dict create]
    foreach port $ports {
      set value [format %.4f [expr {$delay - [capture_arrival $port $clock $check $arrival]}]]
      dict lappend groups $value [get_full_name $port]
    }
    dict for {value names} $groups {
      lappend lines [concat $options [list $value "\[get_ports {[join $names]}\]"]]
    }
  }
  return $lines
}

proc render {argument} {
  if {[string match {\[get_ports *} $argument]} { return $argument }
  if {[dict exists $::queries $argument]} { return [dict get $::queries $argument] }
  if {[regexp {^_[0-9a-f]+_p_[A-Za-z]+} $argument]} { fail "an object list without its query: $argument" }
  return [list $argument]
}

set body {}
foreach item $recorded {
  switch [lindex $item 0] {
    comment { lappend body [lindex $item 1] }
    blank { if {[lindex $body end] ne ""} { lappend body "" } }
    command {
      lassign $item kind command arguments
      foreach arguments [resolve $command $arguments] {
        lappend body [join [concat $command [lmap argument $arguments { render $argument }]]]
      }
    }
  }
}

# inputs left out of the timing models, which are written from the functional constraints
set bound {}
if {$mode eq "func"} {
  source scripts/port_timing.tcl
  set bound [bound_inputs]
}

# delivered file
set out [open $views/tiadc_cal.$mode.$corner.sdc w]
puts $out "# generated by flow/view_sdc.tcl from $source_sdc, do not edit"
puts $out "# routed tiadc_cal at the $corner corner ($cells cells, $memories memories), with clocks propagated"
dict for {clock arrivals} $references {
  puts $out [format "# %s budgets count from its mean register arrival: %.4f ns late, %.4f ns early" \
    $clock [dict get $arrivals max] [dict get $arrivals min]]
}
puts $out "# an output delay also holds the clock reconvergence credit of the path to that output, so outputs"
puts $out "# with another credit take another number"
if {[llength $bound]} {
  puts $out "# the timing models have no arcs for these inputs, since only a set_max_delay below times them, and the"
  puts $out "# block meets that bound: [join $bound]"
}
puts $out ""
if {[lindex $body end] eq ""} { set body [lrange $body 0 end-1] }
foreach line $body { puts $out $line }
puts $out ""
puts $out "# clock trees built"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "wrote $views/tiadc_cal.$mode.$corner.sdc"
