# Port timing free of the port budgets, so that the block and its model compare under different SDC forms.
# An input gives its worst slack with the input delay taken off (setup: slack + start arrival, hold: slack -
# start arrival), for each clock that captures it, and an output its latest and earliest data arrival at the
# pin. One line per port, direction, check and clock, and "none" where no path is timed. The last field tells
# whether set_max_delay alone times the paths of that line (bound), only some of them (mixed) or none (-).
proc write_port_timing {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set out [open $file w]
  set memory_paths [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    foreach check {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
      }
      set values [dict create]
      set kinds [dict create]
      foreach end $ends {
        set clock [get_property $end endpoint_clock]
        set clock [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
        set points [get_property $end points]
        foreach point $points {
          set pin [get_property $point pin]
          if {![get_property $pin is_port] && [get_property [get_property [get_property $pin instance] liberty_cell] is_memory]} {
            dict set memory_paths "$name $check" 1
          }
        }
        set start [get_property [lindex $points 0] arrival]
        set finish [get_property [lindex $points end] arrival]
        set slack [get_property $end slack]
        if {$direction eq "input"} {
          set value [expr {$check eq "max" ? $slack + $start : $slack - $start}]
        } else {
          set value $finish
        }
        if {![dict exists $values $clock]
            || ($direction eq "input" && $value < [dict get $values $clock])
            || ($direction eq "output" && (($check eq "max") == ($value > [dict get $values $clock])))} {
          dict set values $clock $value
        }
        dict lappend kinds $clock [expr {[$end is_path_delay] ? "bound" : "-"}]
      }
      if {![dict size $values]} {
        puts $out "$name $direction $check none - -"
      }
      dict for {clock value} $values {
        set kind [lsort -unique [dict get $kinds $clock]]
        if {[llength $kind] > 1} { set kind mixed }
        puts $out [format "%s %s %s %s %.4f %s" $name $direction $check $clock $value $kind]
      }
    }
  }
  close $out

  # worst port paths that pass a memory, whose view may differ in temperature from the cells'
  set out [open [file rootname $file].memory w]
  foreach key [dict keys $memory_paths] { puts $out $key }
  close $out
}

# worst setup and hold slack of every port that is not a clock, budgets included
proc write_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set out [open $file w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set line $name
    foreach check {max min} {
      set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set slacks [lmap end [find_timing_paths $option $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        get_property $end slack
      }]
      lappend line [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    }
    puts $out $line
  }
  close $out
}

# inputs that only set_max_delay times, whose arcs the timing models leave out
proc bound_inputs {} {
  set names {}
  foreach port [all_inputs] {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] && [lsearch -exact [lmap end $ends { $end is_path_delay }] 0] < 0} {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}
