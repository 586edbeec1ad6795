# holds a placed database and the flow's settings to the floorplan and scan targets; exits 1 on any fault
set build $::env(BUILD_DIR)
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}

proc fault {text} { lappend ::faults $text }
proc um {value} { expr {double($value) / $::dbu} }

# settings
set settings {}
set file [open flow/settings.mk]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\w+)\s*=\s*(\S+)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $file
foreach {name target} {CORE_WIDTH 1797.12 CORE_HEIGHT 1198.26 SCAN_CHAINS 8 MAX_ROUTING_LAYER Metal5} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $target} { fault "setting $name is not $target" }
}
if {[dict get $settings MIN_ROUTING_LAYER] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { fault "signals start on [dict get $settings MIN_ROUTING_LAYER]" }
if {[dict get $settings BUS_COLUMN_WIDTH] < 100} { fault "bus column under 100 um" }

# outline and utilization
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# the outline frozen with the RTL
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
foreach {what width height target_width target_height} [list die $die_width $die_height 1837.44 1243.62 core $core_width $core_height 1797.12 1198.26] {
  if {abs($width - $target_width) > 0.005 || abs($height - $target_height) > 0.005} {
    fault [format "%s is %.2f x %.2f um, not the frozen %.2f x %.2f um" $what $width $height $target_width $target_height]
  }
}
if {$die_width * $die_height > 2285100.0} { fault [format "die area %.0f um2 is over 2,285,100 um2" [expr {$die_width * $die_height}]] }
puts [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
if {abs($core_width / $core_height - 1.5) > 0.01} { fault [format "core is %.1f x %.1f um, not 3:2" $core_width $core_height] }
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / $core_width / $core_height}]
set utilization_fault [expr {abs($utilization - 0.52) > 0.02}]
puts [format "core %.2f x %.2f um, utilization %.3f" $core_width $core_height $utilization]

# memories
proc macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  fault "no memory matches $pattern"
  return ""
}
proc edges {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc near {a b} { expr {abs($a - $b) < 0.5} }

set bus_left [[odb::dbDoubleProperty_find $block bus_left] getValue]
set bus_right [[odb::dbDoubleProperty_find $block bus_right] getValue]
if {$bus_right - $bus_left < 100.0} { fault "bus column is [expr {$bus_right - $bus_left}] um wide" }
set rows [expr {$core_width >= 2 * 784.48 + 100.0}]
foreach {pattern orient north} {*bank0_ram0* R0 1 *bank0_ram1* R0 1 *bank1_ram0* MX 0 *bank1_ram1* MX 0} {
  set inst [macro $pattern]
  if {$inst eq ""} continue
  lassign [edges $inst] left bottom right top
  if {[$inst getOrient] ne $orient} { fault "[$inst getName] is [$inst getOrient], not $orient" }
  if {$north && !$rows && ![near $right $core_right]} { fault "[$inst getName] is not against the east edge" }
  if {!$north && !$rows && ![near $right $core_right]} { fault "[$inst getName] is not against the east edge" }
  if {$north && [string match *ram0* $pattern] && ![near $top $core_top]} { fault "[$inst getName] is not against the north edge" }
  if {!$north && [string match *ram0* $pattern] && ![near $bottom $core_bottom]} { fault "[$inst getName] is not against the south edge" }
  if {$rows && [string match *ram0* $pattern] && ![near $left $core_left]} { fault "[$inst getName] is not against the west edge" }
  if {$rows && [string match *ram1* $pattern] && ![near $right $core_right]} { fault "[$inst getName] is not against the east edge" }
  if {$rows && $north && [string match *ram1* $pattern] && ![near $top $core_top]} { fault "[$inst getName] is not against the north edge" }
  if {$rows && !$north && [string match *ram1* $pattern] && ![near $bottom $core_bottom]} { fault "[$inst getName] is not against the south edge" }
  if {$left < $bus_right && $right > $bus_left} { fault "[$inst getName] lies in the bus column" }
}
set replica [macro *replica*]
if {$replica ne ""} {
  lassign [edges $replica] left bottom right top
  if {[$replica getOrient] ne "R0" || ![near $left $core_left]} { fault "the replica memory is not R0 against the west edge" }
}
set sums [macro *sums*]
if {$sums ne ""} {
  lassign [edges $sums] left bottom right top
  if {[$sums getOrient] ne "R0" || $left < $bus_right} { fault "the sums memory is not R0 east of the bus column" }
}

# keep-outs: only the bus stages and buffers in the bus column, and its middle blocked
set stages 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  set x [um $x]
  if {$x < $bus_left || $x + [um [$master getWidth]] > $bus_right} continue
  if {[$inst getGroup] ne "NULL" && [string match bus_* [[$inst getGroup] getName]] && [$master isSequential]} {
    incr stages
  } elseif {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
    fault "[$inst getName] ([$master getName]) lies in the bus column"
  }
}
if {$stages != 288} { fault "$stages bus stage flops in the bus column, not 288" }
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] == 0 && [near [um [$box xMin]] $bus_left] && [near [um [$box xMax]] $bus_right]} { set blocked 1 }
}
if {!$blocked} { fault "the bus column has no placement blockage" }

# pins by edge
set die [$block getDieArea]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]
proc side {port} {
  set box [$port getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set gaps [list [expr {$x}] west [expr {$::die_right - $x}] east [expr {$y}] south [expr {$::die_top - $y}] north]
  lindex [lsort -real -stride 2 -index 0 $gaps] 1
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    lane* - dither_code* - core_clk - core_rst_n - scan_en - test_mode - scan_in* { set want west }
    sample_* - ring_* - scan_out* { set want east }
    bus_in* { set want north }
    bus_out* { set want south }
    default { set want none }
  }
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { fault "$name is not placed"; continue }
  if {[side $port] ne $want} { fault "$name is on the [side $port] edge, not $want" }
  if {$want in {north south}} {
    set box [$port getBBox]
    if {[um [$box xMin]] < $bus_left || [um [$box xMax]] > $bus_right} { fault "$name lies outside the bus column" }
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4}} { fault "$name is on [[$box getTechLayer] getName]" }
    }
  }
}
proc pin_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  um [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach lane {0 1 2 3} {
  set heights [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} { pin_y "lane${lane}_data\[$bit\]" }]
  lappend heights [pin_y lane${lane}_frame]
  set clock [pin_y lane${lane}_clk]
  set above [llength [lmap y $heights { expr {$y > $clock ? 1 : [continue]} }]]
  if {abs(2 * $above - 13) > 1} { fault "lane${lane}_clk has $above of its 13 data pins above it" }
}

# supply grid: nothing above TopMetal1, block pins on TopMetal1
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { fault "[$net getName] has wires on TopMetal2" }
    }
  }
}
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { fault "no $name pin"; continue }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} { fault "$name pin on [[$box getTechLayer] getName]" }
    }
  }
}

# scan chains, traced from each scan input to its scan output
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops }
}

# the next scan input or scan output on a net, through the buffers and inverters that repair added,
# the lock-up latches and the gate at a scan output, which are returned with it
proc scan_next {net} {
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} { return [list port [$port getName] {}] }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst] {}] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"} {
      set cells {}
    } elseif {([string match sg13g2_dllrq_* $master] && $pin eq "D") || ([string match sg13g2_and2_* $master] && $pin in {A B})} {
      set cells [list $inst]
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [scan_next [$output getNet]]
        if {$found ne ""} { return [list [lindex $found 0] [lindex $found 1] [concat $cells [lindex $found 2]]] }
      }
    }
  }
  return ""
}

# the clock port behind a clock pin, through the buffers, inverters and gates of its tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return "none"
}

# A lane's capture flops count as a tree of their own, since the clock tree step moves them onto a
# later branch of the lane clock.
proc tree_of {inst} {
  set root [clock_root [$inst findITerm CLK]]
  if {[string match *u_lane.capture_word* [string map {\\ {}} [$inst getName]]]} { return $root.capture }
  return $root
}

# the port or tie cell that drives a net through buffers and inverters, with a ! if inverted
proc net_source {net} {
  set invert ""
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] { return $invert[$port getName] }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set master [[[$pin getInst] getMaster] getName]
      if {[string match sg13g2_tiehi* $master]} { return ${invert}tiehi }
      if {[regexp {^sg13g2_(buf|inv)_} $master]} { set next [[[$pin getInst] findITerm A] getNet] }
      if {[string match sg13g2_inv_* $master]} { set invert [expr {$invert eq "" ? "!" : ""}] }
    }
    set net $next
  }
  return none
}

set lengths {}
set seen {}
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set trees {}
  set chain_lockups 0
  while {$net ne "NULL"} {
    lassign [scan_next $net] kind found passed
    set latches [lmap inst $passed { expr {[string match sg13g2_dllrq_* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    set gates [lmap inst $passed { expr {[string match sg13g2_and2_* [[$inst getMaster] getName]] ? $inst : [continue]} }]
    incr lockups [llength $latches]
    incr chain_lockups [llength $latches]
    if {$last ne "" && [string match *stage1* [$last getName]] && [llength $passed]} {
      fault "chain $chain passes [[lindex $passed 0] getName] after the synchronizer stage [$last getName]"
    }

    # a lock-up latch is clocked by its launching flop's tree and never reset
    foreach latch $latches {
      if {$last ne "" && [clock_root [$latch findITerm GATE_N]] ne [clock_root [$last findITerm CLK]]} {
        fault "lock-up latch [$latch getName] is not on the clock tree of [$last getName]"
      }
      if {[net_source [[$latch findITerm RESET_B] getNet]] ne "tiehi"} { fault "lock-up latch [$latch getName] has its reset free" }
    }

    if {$kind eq "flop"} {
      if {[dict exists $seen [$found getName]]} { fault "chain $chain runs through [$found getName] twice"; break }
      dict set seen [$found getName] 1
      if {[llength $gates]} { fault "chain $chain passes [[lindex $gates 0] getName] ahead of [$found getName]" }
      if {$last ne ""} {
        set from [tree_of $last]
        set to [tree_of $found]
        if {$from ne $to && ![llength $latches]} { fault "chain $chain goes from $from to $to at [$found getName] with no lock-up latch" }
      }
      incr length
      if {[lindex $trees end] ne [tree_of $found]} { lappend trees [tree_of $found] }
      set last $found
      set net [[$found findITerm Q] getNet]
    } else {
      if {$kind ne "port" || $found ne "scan_out\[$chain\]"} {
        fault "chain $chain ends at [$net getName], not at scan_out\[$chain\]"
        break
      }

      # the scan output must be held low in functional mode
      set gated 0
      foreach gate $gates {
        foreach pin {A B} {
          if {[net_source [[$gate findITerm $pin] getNet]] eq "scan_en"} { set gated 1 }
        }
      }
      if {!$gated} { fault "scan_out\[$chain\] is not gated with scan_en" }
      break
    }
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} { fault "chain $chain ends on a synchronizer's first stage" }
  lappend lengths $length
  puts "chain $chain: $length flops, $chain_lockups lock-up latches, trees [join $trees {, }]"
}
puts "chains [join $lengths { }] of $flops scan flops, $lockups lock-up latches"
if {[tcl::mathop::+ {*}$lengths] != $flops} { fault "the chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops" }
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * $flops / 8 + 1} { fault "chain lengths $lengths are not nearly equal" }

# A build that inherits the outline, such as the 640 MS/s grade, may carry its utilization miss as a listed row of
# the pending file under its own key (FLOORPLAN_PENDING_KEY). Every other fault still fails.
if {$utilization_fault} {
  set text [format "utilization %.3f, not near 0.52" $utilization]
  set listed ""
  if {[info exists ::env(FLOORPLAN_PENDING_KEY)] && [file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
      if {[lindex [split [string trim $line]] 0] eq $::env(FLOORPLAN_PENDING_KEY)} { set listed $line }
    }
    close $pending
  }
  if {$listed eq ""} { fault $text } else { puts "OPEN $text, listed in signoff/pending: $listed" }
}

foreach text $faults { puts "FAIL $text" }
if {[llength $faults]} {
  puts "[llength $faults] faults"
  exit 1
}
puts "floorplan and scan targets met"
