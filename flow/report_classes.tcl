# func endpoints of a placed database at the slow corner, by class, with the worst path of each class
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set_thread_count $::env(THREADS)

read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_liberty [flow_library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty [flow_library $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib]
}

# a placed database on estimated wires with ideal clocks, or a routed one on its extracted parasitics
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc constraints/tiadc_cal.func.sdc
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} { set ::clock_tree_built 1 }
  read_sdc constraints/tiadc_cal.func.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} { set_propagated_clock [all_clocks] }
}

# the memory clock pins earlier than the registers' by this much, modelled on ideal clocks
if {[info exists ::env(MEMORY_CLOCK_ADVANCE_NS)]} {
  set_clock_latency $::env(MEMORY_CLOCK_ADVANCE_NS) [get_clocks core_clk]
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set_clock_latency 0.0 [get_pins -quiet [list [$inst getName]/A_CLK [$inst getName]/B_CLK]]
    }
  }
}

# what the timing repair after the clock tree can gain, estimated in this session only
if {[info exists ::env(REPAIR_SETUP)] && $::env(REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}

proc instance_of {pin} {
  if {[get_property $pin is_port]} { return "" }
  return [get_name [get_property $pin instance]]
}

proc location {pin} {
  if {[get_property $pin is_port]} {
    set box [[$::block findBTerm [get_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  lassign [[$::block findITerm [get_full_name $pin]] getAvgXY] found x y
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# wire length of a path from its startpoint, net by net
proc path_length {end} {
  set start [get_full_name [get_property $end startpoint]]
  set length 0.0
  set previous ""
  foreach pin [lreverse [[$end path] pins]] {
    if {$previous eq "" && [get_full_name $pin] ne $start} { continue }
    set here [list [location $pin] [instance_of $pin]]
    if {$previous ne "" && [lindex $here 1] ne [lindex $previous 1]} {
      lassign [lindex $previous 0] x0 y0
      lassign [lindex $here 0] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $here
  }
  return $length
}

proc interface {port} {
  foreach {pattern name} {lane*_rst_n resets core_rst_n resets ring_rst_n resets lane* "lane inputs" bus_* "passing bus"
      dither_code* "dither code" sample_* "sample stream" scan_* "scan ports" ring_* "ring ports"} {
    if {[string match $pattern $port]} { return $name }
  }
  return "other ports"
}

# class of one path
# Ports come first, then crossings, then what launches or captures the path.
proc class_of {start end start_clock end_clock} {
  set start_instance [instance_of $start]
  set end_instance [instance_of $end]
  if {$start_instance eq "" && [interface [get_name $start]] ne "resets"} {
    return "port [interface [get_name $start]]"
  }
  if {$end_instance eq ""} { return "port [interface [get_name $end]]" }
  if {$start_instance eq "" || ($start_clock ne $end_clock)} { return "crossings" }
  if {[string match *RM_IHPSG13* [get_property [get_cells $start_instance] ref_name]]} {
    return "memory read $start_instance"
  }
  if {[string match *RM_IHPSG13* [get_property [get_cells $end_instance] ref_name]]} {
    return "memory inputs $end_instance"
  }
  if {[get_property $end lib_pin_name] eq "RESET_B"} { return "reset recovery" }
  if {[string match u_equalizer.* $end_instance]} { return "equalizer" }
  if {[string match u_correlator.* $end_instance] || [string match u_lms.* $end_instance]} { return "correlator and LMS" }
  if {[string match u_align.* $end_instance] || [string match g_lane*.u_lane.u_fifo.read_count* $end_instance]} {
    return "aligner and FIFO reads"
  }
  return "rest"
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} { return "" }
  return [get_name $clock]
}

# every endpoint, the worst path of each, counted where it fails
set report [open $build/$stage.[expr {[info exists ::env(CLASSES_VARIANT)] ? "$::env(CLASSES_VARIANT)." : ""}]classes.rpt w]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack]
set classes [dict create]
set failing 0
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set class [class_of $start $finish [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]]
  set slack [get_property $end slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 tns 0.0 worst $slack path $end]
  }
  if {$slack < 0.0} {
    incr failing
    dict with classes $class {
      incr count
      set tns [expr {$tns + $slack}]
    }
  }
}

puts $report [format "func setup at slow: wns %.3f tns %.3f failing endpoints %d of %d" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] $failing [llength $ends]]
puts $report ""
puts $report [format "%-44s %6s %8s %9s %9s" class failing worst tns wire_um]
set order [lsort -real -index 1 [lmap class [dict keys $classes] { list $class [dict get $classes $class worst] }]]
foreach item $order {
  set class [lindex $item 0]
  set end [dict get $classes $class path]
  dict set classes $class distance [path_length $end]
  puts $report [format "%-44s %6d %8.3f %9.3f %9.1f" $class [dict get $classes $class count] \
    [dict get $classes $class worst] [dict get $classes $class tns] [dict get $classes $class distance]]
}

# removal of the synchronized resets
set removal_slacks {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
  if {[get_property [get_property $end endpoint] lib_pin_name] eq "RESET_B"} { lappend removal_slacks [get_property $end slack] }
}
set removal_failing [llength [lsearch -all -inline -regexp $removal_slacks {^-}]]
puts $report ""
puts $report [format "reset removal: failing %d of %d, worst %.3f" $removal_failing [llength $removal_slacks] \
  [tcl::mathfunc::min {*}$removal_slacks]]

# delay of the hold buffers along a path, from the arrivals at their pins
proc hold_delay {end} {
  set delay 0.0
  set previous ""
  foreach pin [[$end path] pins] {
    set instance [instance_of $pin]
    if {[string match hold* $instance] && [get_property $pin direction] eq "output" && $previous ne ""} {
      set delay [expr {$delay + [get_property $pin arrival_max_rise] - [get_property $previous arrival_max_rise]}]
    }
    set previous $pin
  }
  return $delay
}

# each memory's clock against its read registers', the worst slack on either side, and the hold buffers on the
# worst input path, once the clocks are built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  puts $report ""
  puts $report [format "%-34s %9s %9s %9s %9s %9s %9s" memory clock_ns registers_ns early_ns read_ns inputs_ns hold_ns]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} { continue }
    set name [$inst getName]
    set clock_pin [lindex [get_pins -quiet [list $name/A_CLK $name/B_CLK]] end]
    set register_arrivals {}
    foreach pin [get_pins -quiet $name/*_DOUT*] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set clock [get_pins -quiet [get_full_name [get_property $load instance]]/CLK]
        if {[llength $clock]} { lappend register_arrivals [get_property $clock arrival_max_rise] }
      }
    }
    set mean [expr {[llength $register_arrivals] ? [tcl::mathfunc::double [::tcl::mathop::+ {*}$register_arrivals]] / [llength $register_arrivals] : 0.0}]
    set arrival [get_property $clock_pin arrival_max_rise]
    set read_class [expr {[dict exists $classes "memory read $name"] ? [dict get $classes "memory read $name" worst] : "NaN"}]
    set input_class [expr {[dict exists $classes "memory inputs $name"] ? [dict get $classes "memory inputs $name" worst] : "NaN"}]
    set hold [expr {[dict exists $classes "memory inputs $name"] ? [hold_delay [dict get $classes "memory inputs $name" path]] : 0.0}]
    puts $report [format "%-34s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $name $arrival $mean [expr {$mean - $arrival}] \
      $read_class $input_class $hold]
  }
}
close $report

# worst path of each class, with capacitance, slew and fanout on every stage
foreach item $order {
  set class [lindex $item 0]
  set end [dict get $classes $class path]
  puts "class $class (wire along the path [format %.1f [dict get $classes $class distance]] um)"
  report_checks -path_delay max -from [get_property $end startpoint] -to [get_property $end endpoint] \
    -fields {capacitance slew fanout input_pin} -digits 3 -format full_clock_expanded
}
