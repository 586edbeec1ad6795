set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set work $::env(WORK)
set corner $::env(CORNER)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# The table is made from the results of two sessions, one a corner, so that each reads only its own library.
# Without CORNER set to slow or fast the two result files are joined into the table. The window is judged on
# the latest arrival at the slow corner against the earliest at the fast one, so these two are compared. Both
# are raw, without the constraints' derates.
set results $work/[expr {[info exists ::env(DESIGN)] ? "branch" : "elements"}]
if {$corner eq "table"} {
  foreach name {slow fast} {
    if {![file exists $results.$name.txt]} { fail "missing $results.$name.txt" }
    set in [open $results.$name.txt]
    while {[gets $in line] >= 0} {
      if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
        fail "unparsed line in $results.$name.txt: $line"
      }
      lassign $line case item late early
      dict set figures $case $item $name [list $late $early]
    }
    close $in
  }
  set rows 0
  puts [format "%-34s %-6s %10s %10s %6s %10s" case item "slow late" "fast early" ratio "fast late"]
  dict for {case items} $figures {
    dict for {item pair} $items {
      if {![dict exists $pair slow] || ![dict exists $pair fast]} { fail "$case $item has one corner only" }
      set slow [lindex [dict get $pair slow] 0]
      lassign [dict get $pair fast] fast_late fast
      set ratio [expr {$fast > 0 ? [format %6.3f [expr {$slow / $fast}]] : "-"}]
      puts [format "%-34s %-6s %10.4f %10.4f %6s %10.4f" $case $item $slow $fast $ratio $fast_late]
      incr rows
    }
  }
  if {!$rows} { fail "no figures" }
  exit 0
}

# corner
# The scratch layout is extracted at nominal and its capacitance scaled for the corner, as the flow's extraction
# does. A design (DESIGN, a DEF) is read with the corner's own SPEF (SPEF).
set cell_libs {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set memory_libs {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_libs $corner]} { fail "CORNER must be slow, fast or table, not $corner" }
set scale [lindex $::env(EXTRACT_CAP_SCALE) [expr {$corner eq "slow" ? 0 : 1}]]
if {$scale eq ""} { fail "EXTRACT_CAP_SCALE holds no factor for $corner" }
file mkdir $work

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/[dict get $cell_libs $corner].lib
set tech [ord::get_db_tech]

if {[info exists ::env(DESIGN)]} {
  # design, its constraints without derates, and the corner's parasitics
  foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef [expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}]
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $memory_libs $corner].lib
  }
  read_def $::env(DESIGN)
  read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tiadc_cal.func.sdc"}]
  set_propagated_clock [all_clocks]
  unset_timing_derate
  set spef_file $::env(SPEF)
  read_spef $spef_file

  # each lane's branch, found back from its capture flops
  set block [ord::get_db_block]
  foreach lane {0 1 2 3} {
    set flops {}
    foreach inst [$block getInsts] {
      if {[string first "g_lane\[$lane\].u_lane.capture_word" [string map {\\ {}} [$inst getName]]] == 0} { lappend flops $inst }
    }
    if {[llength $flops] != 13} { fail "lane $lane has [llength $flops] capture flops" }
    set leaf_net [[[lindex $flops 0] findITerm CLK] getNet]
    set leaf [lindex [lmap iterm [$leaf_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set leaf_input [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set wire [$leaf_input getNet]
    set head_output [lindex [lmap iterm [$wire getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$head_output eq ""} { fail "lane $lane capture wire [$wire getName] has no driving cell" }
    set head [$head_output getInst]
    set head_input [lindex [lmap iterm [$head getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set leaf_flops [lmap inst $flops { expr {[[$inst findITerm CLK] getNet] eq $leaf_net ? "[$inst getName]/CLK" : [continue]} }]
    dict set cases lane$lane [dict create head [[$head getMaster] getName] leaf [[$leaf getMaster] getName] \
      wire [string map {\\ {}} [$wire getName]] head_in "[$head getName]/[[$head_input getMTerm] getName]" \
      head_out "[$head getName]/[[$head_output getMTerm] getName]" leaf_in "[$leaf getName]/[[$leaf_input getMTerm] getName]" \
      flops $leaf_flops]
  }
} else {
  # the kit's cut resistances and the extraction rules, as the flow extracts
  source flow/extraction.tcl

  # pin landing points, the centre of each pin's first shape
  proc pin_offset {master pin} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # test cases
  # Every case is a lane pin with the SDC's driving cell, a head cell on the pin, a straight wire of one layer
  # and width from the head to two leaves side by side, and 7 and 6 capture flops on the leaves. The cell
  # cases change the head before a 20 um Metal3 wire, the wire cases the wire behind a sg13g2_buf_16 or
  # sg13g2_buf_4 head, the leaf cases the leaves, the headless cases drive the wire from the pin, and the pair
  # cases take an inverter for both head and leaves.
  set case_list {}
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} {
    lappend case_list [list cell_$cell $cell sg13g2_buf_4 Metal3 0.20 20]
  }
  foreach head {sg13g2_buf_16 sg13g2_buf_4} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      foreach width {0.20 0.40} {
        foreach length {250 500 1000 2000 4000 8000} {
          lappend case_list [list wire_[string range $head 7 end]_${layer}_${width}_$length $head sg13g2_buf_4 $layer $width $length]
        }
      }
    }
  }
  foreach leaf {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8} {
    set head [expr {[string match *inv* $leaf] ? "sg13g2_inv_16" : "sg13g2_buf_16"}]
    foreach length {2000 4000 8000} {
      lappend case_list [list leaf_[string range $leaf 7 end]_Metal2_$length $head $leaf Metal2 0.20 $length]
    }
  }
  foreach length {1000 2000 4000 6000} {
    lappend case_list [list headless_Metal2_$length none sg13g2_buf_4 Metal2 0.20 $length]
  }
  foreach head {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} {
    foreach leaf {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16} {
      foreach length {3000 4000 6000} {
        lappend case_list [list pair_[string range $head 7 end]_[string range $leaf 7 end]_Metal2_$length $head $leaf Metal2 0.20 $length]
      }
    }
  }

  # placement and routes, written as a DEF
  # Horizontal layers run east from a band at the bottom, vertical layers north from a band at the west,
  # 20 um apart, so that neighbouring cases couple little.
  set dbu 1000
  set vias {Metal2 Via1_XX Metal3 Via2_XX Metal4 Via3_XX Metal5 Via4_XX}
  set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5}
  set components {}
  set nets {}
  set pins {}
  set rules {}
  set row_x 0
  set row_y 0
  set index 0
  foreach case $case_list {
    lassign $case name head leaf_cell layer width length
    set output [expr {[string match *inv* $head] ? "Y" : "X"}]
    set headless [expr {$head eq "none"}]
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    lassign [expr {$headless ? {0 0} : [pin_offset $head $output]}] head_xx head_xy
    lassign [expr {$headless ? {0 0} : [pin_offset $head A]}] head_ax head_ay
    set span [expr {round($length * $dbu)}]
    if {$horizontal} {
      set origin_x 100000
      set origin_y [expr {100000 + 20000 * [incr row_y]}]
      set start [list [expr {$origin_x + $head_xx}] [expr {$origin_y + $head_xy}]]
      set end [list [expr {[lindex $start 0] + $span}] [lindex $start 1]]
    } else {
      set origin_x [expr {100000 + 20000 * [incr row_x]}]
      set origin_y 1500000
      set start [list [expr {$origin_x + $head_xx}] [expr {$origin_y + $head_xy}]]
      set end [list [lindex $start 0] [expr {[lindex $start 1] + $span}]]
    }
    lassign $end end_x end_y
    lassign [pin_offset $leaf_cell A] leaf_ax leaf_ay
    set leaf_x [expr {$end_x - $leaf_ax}]
    set leaf_y [expr {$end_y - $leaf_ay}]
    set top_y [expr {$end_y + 8000}]

    if {!$headless} {
      lappend components "- h$index $head + PLACED ( $origin_x $origin_y ) N ;"
    }
    lappend components "- l${index}a $leaf_cell + PLACED ( $leaf_x $leaf_y ) N ;"
    lappend components "- l${index}b $leaf_cell + PLACED ( $leaf_x [expr {$top_y - $leaf_ay}] ) N ;"
    foreach leaf {a b} count {7 6} {
      set flops {}
      for {set bit 0} {$bit < $count} {incr bit} {
        lappend components "- f$index$leaf$bit sg13g2_sdfrbpq_1 + PLACED ( [expr {$leaf_x + 6000 + 12000 * $bit}] [expr {$leaf_y + ($leaf eq "a" ? -6000 : 14000)}] ) N ;"
        lappend flops "( f$index$leaf$bit CLK )"
      }
      lappend nets "- c$index$leaf ( l$index$leaf [expr {[string match *inv* $leaf_cell] ? "Y" : "X"}] ) [join $flops] ;"
    }
    set in_x [expr {$origin_x + $head_ax}]
    set in_y [expr {$origin_y + $head_ay}]
    lappend pins "- in$index + NET in$index + DIRECTION INPUT + USE SIGNAL + LAYER Metal1 ( -100 -100 ) ( 100 100 ) + PLACED ( $in_x $in_y ) N ;"
    if {!$headless} {
      lappend nets "- in$index ( PIN in$index ) ( h$index A ) ;"
    }

    # head output up to the layer, along it, down to the first leaf, and a Metal2 stub to the second
    set route {}
    set climb [lrange $layer_order 0 [expr {[lsearch $layer_order $layer] - 1}]]
    foreach lower $climb {
      lappend route "$lower ( $start ) [dict get $vias [lindex $layer_order [expr {[lsearch $layer_order $lower] + 1}]]]"
    }
    lappend route "$layer ( $start ) ( $end )"
    foreach lower [lreverse $climb] {
      lappend route "$lower ( $end ) [dict get $vias [lindex $layer_order [expr {[lsearch $layer_order $lower] + 1}]]]"
    }
    lappend route "Metal2 ( $end ) ( $end_x $top_y ) Via1_XX"
    set rule ""
    if {$width > 0.2} {
      set rule "W[string map {. p} $width]"
      set widths {}
      foreach tech_layer [$tech getLayers] {
        if {[$tech_layer getType] ne "ROUTING"} continue
        set wide [expr {[$tech_layer getName] in {Metal2 Metal3 Metal4 Metal5} ? round($width * $dbu) : [$tech_layer getWidth]}]
        lappend widths "+ LAYER [$tech_layer getName] WIDTH $wide"
      }
      dict set rules $rule "- $rule [join $widths] ;"
      set rule "+ NONDEFAULTRULE $rule "
    }
    set driver [expr {$headless ? "PIN in$index" : "h$index $output"}]
    lappend nets "- [expr {$headless ? "in$index" : "w$index"}] ( $driver ) ( l${index}a A ) ( l${index}b A ) $rule+ ROUTED [join $route "\n    NEW "] ;"
    dict set cases $name [dict create head $head leaf $leaf_cell wire [expr {$headless ? "in$index" : "w$index"}] \
      head_in [expr {$headless ? "" : "h$index/A"}] head_out [expr {$headless ? "" : "h$index/$output"}] leaf_in l${index}a/A \
      flops [lmap bit {0 1 2 3 4 5 6} { string cat f${index}a$bit/CLK }]]
    incr index
  }

  set def_file $work/elements.$corner.def
  set out [open $def_file w]
  puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN capture_elements ;\nUNITS DISTANCE MICRONS $dbu ;"
  puts $out "DIEAREA ( 0 0 ) ( 9000000 10000000 ) ;"
  if {[dict size $rules]} {
    puts $out "NONDEFAULTRULES [dict size $rules] ;\n[join [dict values $rules] \n]\nEND NONDEFAULTRULES"
  }
  puts $out "COMPONENTS [llength $components] ;\n[join $components \n]\nEND COMPONENTS"
  puts $out "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
  puts $out "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
  close $out
  read_def $def_file

  # extraction and the corner's capacitance
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  set spef_file $work/elements.$corner.spef
  write_spef $spef_file
  set in [open $spef_file]
  set text [read $in]
  close $in
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { fail "no *C_UNIT 1 PF in $spef_file" }
  set out [open $spef_file w]
  puts -nonewline $out $text
  close $out
  read_spef $spef_file

  # every pin is a lane clock with the SDC's driving cell
  create_clock -name lane -period 7.5 [all_inputs]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# wire resistance and capacitance of each case from the SPEF
set wanted [lmap {name case} $cases { dict get $case wire }]
set names_map {}
set cap_unit ""
set res_unit ""
set net ""
set section ""
set in [open $spef_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)} $line -> value unit]} {
    set cap_unit [expr {$value * ($unit eq "PF" ? 1.0 : 0.001)}]
  } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(OHM|KOHM)} $line -> value unit]} {
    set res_unit [expr {$value * ($unit eq "OHM" ? 1.0 : 1000.0)}]
  } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> number name]} {
    dict set names_map "*$number" [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> id total]} {
    set net [string map {\\ {}} [expr {[dict exists $names_map $id] ? [dict get $names_map $id] : $id}]]
    if {$net ni $wanted} {
      set net ""
      continue
    }
    if {$cap_unit eq "" || $res_unit eq ""} { fail "no *C_UNIT or *R_UNIT ahead of the nets in $spef_file" }
    dict set wire_rc $net cap [expr {$total * $cap_unit}]
    dict set wire_rc $net res 0.0
    set section ""
  } elseif {$net eq ""} {
  } elseif {[regexp {^\*(CONN|CAP|RES)\s*$} $line -> section]} {
  } elseif {[regexp {^\*END} $line]} {
    set net ""
  } elseif {$section eq "RES" && [llength $line] == 4} {
    dict set wire_rc $net res [expr {[dict get $wire_rc $net res] + [lindex $line 3] * $res_unit}]
  }
}
close $in
foreach wire $wanted {
  if {![dict exists $wire_rc $wire]} { fail "no parasitics for $wire in $spef_file" }
}

# timing
find_timing_paths -path_delay min_max -group_path_count 1

proc arrival {pin edge min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] $edge $min_max]
  if {$path eq "NULL"} { fail "no $min_max arrival at $pin" }
  sta::time_sta_ui [$path arrival]
}

# the rising clock edge at the flops, with an inverting head or leaf timed from the edge that gives it
set out [open $results.$corner.txt w]
dict for {name case} $cases {
  set leaf_in [expr {[string match *inv* [dict get $case leaf]] ? "fall" : "rise"}]
  set head_in [expr {[string match *inv* [dict get $case head]] ? ($leaf_in eq "rise" ? "fall" : "rise") : $leaf_in}]
  foreach min_max {max min} {
    if {[dict get $case head_in] eq ""} {
      set at_pin 0.0
      set at_head 0.0
    } else {
      set at_pin [arrival [dict get $case head_in] $head_in $min_max]
      set at_head [arrival [dict get $case head_out] $leaf_in $min_max]
    }
    set at_leaf_in [arrival [dict get $case leaf_in] $leaf_in $min_max]
    set at_flops [lmap pin [dict get $case flops] { arrival $pin rise $min_max }]
    set at_flop [expr {$min_max eq "max" ? [tcl::mathfunc::max {*}$at_flops] : [tcl::mathfunc::min {*}$at_flops]}]
    dict set figures $min_max pin $at_pin
    dict set figures $min_max head [expr {$at_head - $at_pin}]
    dict set figures $min_max wire [expr {$at_leaf_in - $at_head}]
    dict set figures $min_max leaf [expr {$at_flop - $at_leaf_in}]
    dict set figures $min_max total $at_flop
    dict set figures $min_max slew [get_property [get_pins [dict get $case leaf_in]] slew_$min_max]
  }
  foreach item {pin head wire leaf total slew} {
    puts $out "$name $item [dict get $figures max $item] [dict get $figures min $item]"
  }
  set wire [dict get $case wire]
  puts $out "$name res_k [expr {[dict get $wire_rc $wire res] / 1000.0}] [expr {[dict get $wire_rc $wire res] / 1000.0}]"
  puts $out "$name cap_pf [dict get $wire_rc $wire cap] [dict get $wire_rc $wire cap]"
}
close $out
puts "wrote $results.$corner.txt ([dict size $cases] cases)"
