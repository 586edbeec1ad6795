# eight chains by place: the flops are cut into eight bands of equal count from north to south,
# and each band is walked from west to east in columns, up one column and down the next
set chains $::env(SCAN_CHAINS)
set column_width 60.0
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set bus_left [[odb::dbDoubleProperty_find $block bus_left] getValue]
set bus_right [[odb::dbDoubleProperty_find $block bus_right] getValue]
set scan_enable [[$block findBTerm scan_en] getNet]

proc clock_of {inst} {
  set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == CLK"]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} { error "[$inst getName] is clocked by [llength $clocks] clocks" }
  return $clocks
}

# Each lane's capture flops sit on a capture branch of their own, 0.5 to 0.7 ns behind the lane's FIFO
# branch, so they are stitched as a clock tree apart from the rest of the lane.
proc tree_of {inst} {
  set clock [clock_of $inst]
  if {[string match *u_lane.capture_word* [string map {\\ {}} [$inst getName]]]} { return $clock.capture }
  return $clock
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $q getNet
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  $port getNet
}

# the buffers and ties that drove a scan output in the netlist
proc drop_unread {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] || [llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { drop_unread $input }
}

# new cells start beside a given point, outside the bus column
proc add_cell {master name x y} {
  if {$x > $::bus_left - 10.0 && $x < $::bus_right} {
    set x [expr {$x - $::bus_left < $::bus_right - $x ? $::bus_left - 10.0 : $::bus_right + 2.0}]
  }
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# flops and synchronizers
# A synchronizer's first stage is stitched straight into its second, so that it feeds the next flop and
# nothing else, and never ends a chain or drives a lock-up latch.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set second {}
foreach inst $flops {
  if {![string match *stage1* [$inst getName]]} continue
  set next {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} { error "[$inst getName] feeds [llength $next] flops, not its second stage alone" }
  dict set second $inst [lindex $next 0]
}
set seconds [dict values $second]
set items {}
foreach inst $flops {
  if {$inst in $seconds} continue
  set members [expr {[dict exists $second $inst] ? [list $inst [dict get $second $inst]] : [list $inst]}]
  lassign [$inst getLocation] x y
  lappend items [list $members [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [tree_of $inst]]
}
set items [lsort -real -decreasing -index 2 $items]

# bands of equal count
set total [llength $flops]
set bands {}
set band {}
set count 0
foreach item $items {
  lappend band $item
  incr count [llength [lindex $item 0]]
  if {$count >= round(double([llength $bands] + 1) * $total / $chains)} {
    lappend bands $band
    set band {}
  }
}
if {[llength $band]} { lappend bands $band }
if {[llength $bands] != $chains} { error "flops fell into [llength $bands] bands, not $chains" }

# chain order
# Each tree's flops stay together within a chain, so a chain changes clock tree only a few times.
# Lanes and their capture flops come first from west to east, then core, and ring is cut into core where the core's columns
# reach it. A lane flop never shifts into a ring flop, to avoid a timed path between those clocks in
# functional mode.
proc serpentine {group} {
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $group]] {
    lappend order {*}[lindex $entry 0]
  }
  return $order
}
proc chain_order {band} {
  set groups {}
  foreach item $band {
    lassign $item members x y tree
    set column [expr {int(($x - $::core_left) / $::column_width)}]
    dict lappend groups $tree [list $members $column [expr {$column % 2 ? -$y : $y}] $x]
  }
  set lanes {}
  dict for {tree group} $groups {
    if {[string match lane* $tree]} {
      lappend lanes [list $tree [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 3 }]] / [llength $group]}]]
    }
  }

  # A capture group follows its own lane's FIFO group and never opens a chain, because a scan input
  # timed against the core clock cannot hold a flop on the late capture branch.
  set sorted {}
  foreach lane $lanes {
    lassign $lane tree x
    set clock [file rootname $tree]
    if {$tree ne $clock && [dict exists $groups $clock]} {
      set x [lindex [lsearch -inline -index 0 $lanes $clock] 1]
    }
    lappend sorted [list $tree $x [expr {$tree ne $clock}]]
  }
  set sorted [lsort -real -index 1 [lsort -integer -index 2 $sorted]]
  set tail {}
  while {[llength $sorted] && [lindex $sorted 0 2]} {
    lappend tail {*}[serpentine [dict get $groups [lindex $sorted 0 0]]]
    set sorted [lrange $sorted 1 end]
  }
  set order {}
  foreach lane $sorted {
    lappend order {*}[serpentine [dict get $groups [lindex $lane 0]]]
  }
  set core [expr {[dict exists $groups core_clk] ? [dict get $groups core_clk] : {}}]
  if {[dict exists $groups ring_clk]} {
    set ring [dict get $groups ring_clk]
    set cut [lindex [lsort -integer [lmap entry $ring { lindex $entry 1 }]] 0]
    set west [lmap entry $core { expr {[lindex $entry 1] < $cut ? $entry : [continue]} }]
    set east [lmap entry $core { expr {[lindex $entry 1] >= $cut ? $entry : [continue]} }]

    # with no core flop west of the ring, the ring follows the whole core instead of a lane
    if {![llength $west] && [llength $order]} {
      set west $east
      set east {}
    }
    lappend order {*}[serpentine $west]
    lappend order {*}[serpentine $ring]
    lappend order {*}[serpentine $east]
  } else {
    lappend order {*}[serpentine $core]
  }
  lappend order {*}$tail
  if {[llength $order] != [llength [concat {*}[lmap item $band { lindex $item 0 }]]]} { error "a flop on another clock tree" }
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {[string match lane* [tree_of $from]] && [tree_of $to] eq "ring_clk"} {
      error "lane flop [$from getName] shifts into ring flop [$to getName]"
    }
  }
  return $order
}

# stitch
# Where a chain changes clock tree it passes a lock-up latch on the launching flop's clock net, open
# while that clock is low, so the skew between the two trees cannot break hold. Its reset is tied high.
# A latch after a capture flop stays on the lane's FIFO branch when the capture branch is built, which
# is safe because that branch is the earlier one.
set record [open $build/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [chain_order [lindex $bands $chain]]
  if {[string match *stage1* [[lindex $order end] getName]]} { error "chain $chain ends on [[lindex $order end] getName]" }

  set previous [port_net "scan_in\[$chain\]"]
  set last ""
  set changes {}
  foreach inst $order {
    if {$last ne "" && [tree_of $last] ne [tree_of $inst]} {
      if {[string match *stage1* [$last getName]]} { error "lock-up latch after [$last getName]" }
      set name scan_lockup_${chain}_[llength $changes]
      lassign [$last getLocation] x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      set tie [add_cell sg13g2_tiehi scan_tie_${chain}_[llength $changes] $x $y]
      set latch [add_cell sg13g2_dllrq_1 $name $x $y]
      [$tie findITerm L_HI] connect [odb::dbNet_create $block ${name}_reset]
      [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      lappend changes "[tree_of $last] to [tree_of $inst] after [$last getName]"
    }
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    set last $inst
  }
  incr lockups [llength $changes]

  # The scan output is gated with scan_en, which keeps it low in functional mode as the RTL's tie did.
  # Without the gate it follows the chain's last flop, which may hold memory data or no reset.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    drop_unread $tied
  }
  lassign [$last getLocation] x y
  set gate [add_cell sg13g2_and2_1 scan_out_gate_$chain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect [port_net "scan_out\[$chain\]"]

  puts "chain $chain: [llength $order] flops, [llength $changes] lock-up latches"
  foreach change $changes { puts "  $change" }
  puts $record "chain $chain [llength $order] [lmap inst $order { $inst getName }]"
}
close $record
puts "lock-up latches: $lockups"

# supplies of the new cells
global_connect
