set database [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$::env(BUILD_DIR)/$::env(STAGE).odb"}]
if {![file exists $database]} {
  puts "FAIL database: no database $database"
  puts "1 faults"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set faults {}
set counts {database 0 keep-out 0 pin 0 stub 0 connection 0}

proc fault {kind text} {
  lappend ::faults "$kind: $text"
  dict incr ::counts $kind
}
proc area {x0 y0 x1 y1} {
  format "(%.3f %.3f %.3f %.3f um)" [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] \
    [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}]
}
proc overlaps {a b} {
  lassign $a layer ax0 ay0 ax1 ay1
  lassign $b layer bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc touches {a b} {
  lassign $a a_layer ax0 ay0 ax1 ay1
  lassign $b b_layer bx0 by0 bx1 by1
  expr {$a_layer eq $b_layer && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# A shape is a list of boxes {layer x0 y0 x1 y1}: one for a wire segment or special box, the routing layer boxes of a
# via, or a pin's shapes.
set via_cache {}
proc via_boxes {via x y} {
  if {![dict exists $::via_cache $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set ::via_cache $via $boxes
  }
  lmap box [dict get $::via_cache $via] {
    lassign $box layer x0 y0 x1 y1
    list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
  }
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::iterator begin $wire
    while {[$::iterator next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} { set via [$::shape getVia] }
        lappend shapes [via_boxes $via {*}[$::shape getViaXY]]
      } else {
        lappend shapes [list [list [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend shapes [via_boxes $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $shapes
}
proc pin_shape {iterm} {
  lmap pair [$iterm getGeometries] {
    lassign $pair layer box
    list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# spare cells and clusters
set spares {}
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  lappend spares $inst
  if {[regexp {^(spare_\d+)_} $name -> prefix]} {
    dict set clusters $prefix 1
  } else {
    fault connection "$name has no cluster number in its name"
  }
}
if {![llength $spares]} { fault connection "no spare cells in the layout" }

# keep-outs: the bus column, each memory's pin strip and the lane capture bands
set core [$block getCoreArea]
set keepouts {}
set bus {}
foreach name {bus_left bus_right} {
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property ne "NULL"} { lappend bus [expr {round([$property getValue] * $dbu)}] }
}
set bus_source "the block's bus_left and bus_right"

# A layout read back from DEF carries no properties, so the bus column is then taken from the fence of its north
# stages, as the spare placement takes it.
set region [$block findRegion bus_north]
if {[llength $bus] != 2 && $region ne "NULL" && [llength [$region getBoundaries]]} {
  set box [lindex [$region getBoundaries] 0]
  set bus [list [$box xMin] [$box xMax]]
  set bus_source "the bus_north fence"
}
if {[llength $bus] == 2} {
  lappend keepouts [list "the bus column" [lindex $bus 0] [$core yMin] [lindex $bus 1] [$core yMax]]
  puts [format "bus column %.3f to %.3f um, from %s" [expr {double([lindex $bus 0]) / $dbu}] [expr {double([lindex $bus 1]) / $dbu}] $bus_source]
} else {
  fault database "no bus_left and bus_right properties and no bus_north fence, so the bus column is not checked"
}
set strip [expr {round(10.0 * $dbu)}]
set memories 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    lappend keepouts [list "the pin strip of [$inst getName]" [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]]
  } else {
    lappend keepouts [list "the pin strip of [$inst getName]" [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]]
  }
  incr memories
}
if {!$memories} { fault database "no memories, so no pin strips are checked" }
set lanes 0
foreach net [$block getNets] {
  if {![regexp {^lane\d_capture_wire} [$net getName]]} continue
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach item [net_shapes $net] {
    foreach box $item {
      lassign $box layer left bottom right top
      set x0 [expr {min($x0, $left)}]; set y0 [expr {min($y0, $bottom)}]
      set x1 [expr {max($x1, $right)}]; set y1 [expr {max($y1, $top)}]
    }
  }
  if {$x1 < $x0} { fault database "[$net getName] has no wire, so its capture band is not checked"; continue }
  lappend keepouts [list "the capture band of [$net getName]" $x0 $y0 $x1 $y1]
  incr lanes
}
if {!$lanes} { fault database "no lane capture wire nets, so no capture bands are checked" }
foreach inst $spares {
  set box [$inst getBBox]
  set cell [list any [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout text x0 y0 x1 y1
    if {[overlaps $cell [list any $x0 $y0 $x1 $y1]]} {
      fault keep-out "[$inst getName] [area {*}[lrange $cell 1 end]] overlaps $text [area $x0 $y0 $x1 $y1]"
    }
  }
}

# connections
# Inputs go on a tie net of their own cluster, the flop's reset on the tie-high net and its clock on a core_clk leaf;
# outputs stay open but for the tie cells' own.
set tie_nets {}
set clock_nets {}
foreach inst $spares {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> prefix]} continue
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {[$iterm isOutputSignal]} {
      switch -glob -- $master {
        sg13g2_tielo* { set want "^${prefix}_low_\\d+\$" }
        sg13g2_tiehi* { set want "^${prefix}_high_\\d+\$" }
        default { set want "" }
      }
      if {$want eq "" && $net ne "NULL"} { fault connection "output [pin_name $iterm] drives $net_name" }
      if {$want ne "" && ![regexp $want $net_name]} { fault connection "tie output [pin_name $iterm] is on $net_name, not a tie net of $prefix" }
    } elseif {$pin eq "CLK"} {
      if {$net eq "NULL"} { fault connection "[pin_name $iterm] has no clock"; continue }
      dict set clock_nets $net_name $net
    } else {
      set want [expr {$pin eq "RESET_B" ? "^${prefix}_high_\\d+\$" : "^${prefix}_low_\\d+\$"}]
      if {![regexp $want $net_name]} { fault connection "input [pin_name $iterm] is on $net_name, not a tie net of $prefix" }
    }
  }
}

# tie nets: one tie cell of the right kind, spare loads only, at most 8
foreach net [$block getNets] {
  if {![regexp {^spare_\d+_(low|high)_\d+$} [$net getName] -> level]} continue
  dict set tie_nets [$net getName] $net
  set want [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
      if {![string match spare_* [[$iterm getInst] getName]]} { fault connection "[$net getName] ties [pin_name $iterm], not a spare" }
    }
  }
  if {[llength [$net getBTerms]]} { fault connection "[$net getName] reaches a block port" }
  if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] getName] ne $want} {
    fault connection "[$net getName] is driven by [lmap iterm $drivers { pin_name $iterm }], not one $want"
  }
  if {$loads > 8} { fault connection "[$net getName] has $loads loads, over 8" }
}

# clocks of the spare flops: buffers and inverters back to core_clk, at most 8 loads
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" && [dict size $clock_nets]} { fault connection "no core_clk port" }
dict for {name net} $clock_nets {
  set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  if {$loads > 8} { fault connection "clock net $name has $loads loads, over 8" }
  set chain $net
  set root "a chain of over 100 cells"
  for {set step 0} {$step < 100} {incr step} {
    set ports [$chain getBTerms]
    if {[llength $ports]} { set root [[lindex $ports 0] getName]; break }
    set driver ""
    foreach iterm [$chain getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { set root "no driver on [$chain getName]"; break }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { set root "[$driver getName] ($master)"; break }
    set chain [[$driver findITerm A] getNet]
    if {$chain eq "NULL"} { set root "an open input of [$driver getName]"; break }
  }
  if {$root ne "core_clk"} { fault connection "clock net $name does not lead to core_clk through buffers and inverters: it reaches $root" }
}

# pin query
# Each signal pin of a spare is read as its Metal1 shapes, the master's pin geometry placed by the instance. A Metal1
# or Metal2 shape of another net over one of them, special nets included, leaves a later change no access to the pin.
# Shapes of the tie nets of the pin's own cell are judged by the stub check below.
set bin [expr {10 * $dbu}]
proc bins {x0 y0 x1 y1} {
  set keys {}
  for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
    for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} { lappend keys $x,$y }
  }
  return $keys
}
set pins {}
set pin_bins {}
foreach inst $spares {
  set own {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $tie_nets [$net getName]]} { lappend own [$net getName] }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set boxes [lmap box [pin_shape $iterm] { expr {[lindex $box 0] eq "Metal1" ? $box : [continue]} }]
    if {![llength $boxes]} { fault pin "[pin_name $iterm] has no Metal1 shape"; continue }
    set net [$iterm getNet]
    set index [llength $pins]
    lappend pins [list $iterm [lsort -unique [concat $own [expr {$net eq "NULL" ? "" : [$net getName]}]]] $boxes]
    foreach box $boxes {
      foreach key [bins {*}[lrange $box 1 end]] { dict lappend pin_bins $key $index }
    }
  }
}
set hits {}
foreach net [$block getNets] {
  set name [$net getName]
  foreach item [net_shapes $net] {
    foreach box $item {
      lassign $box layer x0 y0 x1 y1
      if {$layer ni {Metal1 Metal2}} continue
      foreach key [bins $x0 $y0 $x1 $y1] {
        if {![dict exists $pin_bins $key]} continue
        foreach index [dict get $pin_bins $key] {
          lassign [lindex $pins $index] iterm own boxes
          if {$name in $own || [dict exists $hits $index,$name]} continue
          foreach pin_box $boxes {
            if {[overlaps $box $pin_box]} {
              dict set hits $index,$name 1
              fault pin "[pin_name $iterm] [area {*}[lrange $pin_box 1 end]] is covered by $layer of $name [area $x0 $y0 $x1 $y1]"
              break
            }
          }
        }
      }
    }
  }
}

# reach from one node through the nodes in alive
proc reach {around alive start} {
  set seen [dict create $start 1]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    foreach next [dict get $around $node] {
      if {[dict exists $alive $next] && ![dict exists $seen $next]} {
        dict set seen $next 1
        lappend queue $next
      }
    }
  }
  return $seen
}

# stubs
# Each tie net and each clock net of a spare flop is read as a graph of its routed shapes and its pins, joined where
# boxes on one layer overlap or touch. A later change takes a spare with all its inputs, so for every spare cell on a
# tie net, its pins are taken out and every wire shape whose neighbours still reach one another without it is pruned,
# until none is left, so that a dangling end falls away one shape at a time. What is pruned is the cell's stubs, and
# what is left must still join the other spares and lie over no pin of the cell.
set stubs 0
foreach {name net} [concat $tie_nets $clock_nets] {
  set nodes {}
  set terminals {}
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm isOutputSignal]} {
      set driver [llength $nodes]
    } elseif {[string match spare_* [[$iterm getInst] getName]]} {
      lappend loads [llength $nodes] $iterm
    }
    dict set terminals [llength $nodes] [pin_name $iterm]
    lappend nodes [pin_shape $iterm]
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { set driver [llength $nodes] }
    dict set terminals [llength $nodes] [$port getName]
    set boxes {}
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] { lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    lappend nodes $boxes
  }
  set wires [net_shapes $net]
  if {$driver eq ""} { fault stub "$name has no driver"; continue }
  if {![llength $wires]} { fault stub "$name has no routed wire"; continue }
  set first_wire [llength $nodes]
  lappend nodes {*}$wires

  # neighbours, by a sweep along x on each layer
  set around {}
  set edges {}
  set by_layer {}
  for {set node 0} {$node < [llength $nodes]} {incr node} {
    dict set around $node {}
    foreach box [lindex $nodes $node] { dict lappend by_layer [lindex $box 0] [list $node {*}$box] }
  }
  dict for {layer boxes} $by_layer {
    set boxes [lsort -integer -index 2 $boxes]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $boxes $i]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [lindex $boxes $j]
        if {[lindex $b 2] > [lindex $a 4]} break
        set node_a [lindex $a 0]
        set node_b [lindex $b 0]
        if {$node_a == $node_b || [dict exists $edges $node_a,$node_b]} continue
        if {![touches [lrange $a 1 end] [lrange $b 1 end]]} continue
        dict set edges $node_a,$node_b 1
        dict set edges $node_b,$node_a 1
        dict lappend around $node_a $node_b
        dict lappend around $node_b $node_a
      }
    }
  }

  set everything [dict create]
  for {set node 0} {$node < [llength $nodes]} {incr node} { dict set everything $node 1 }

  # pins the wire leaves open are reported once and left out of the stubs
  set start [reach $around $everything $driver]
  set open [lmap node [dict keys $terminals] { expr {[dict exists $start $node] ? [continue] : [dict get $terminals $node]} }]
  if {[llength $open]} { fault stub "$name does not join [join $open {, }] to its driver" }

  # the spare loads by cell; a spare flop's clock stays on its leaf when the flop is taken, so it is no stub
  set cells {}
  if {[dict exists $tie_nets $name]} {
    foreach {load iterm} $loads { dict lappend cells [[$iterm getInst] getName] $load }
  }

  dict for {cell cell_loads} $cells {
    if {[llength [lmap load $cell_loads { expr {[dict exists $start $load] ? $load : [continue]} }]] != [llength $cell_loads]} continue
    incr stubs
    set inst [$block findInst $cell]
    set cell_pins [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? [list [pin_name $iterm] [pin_shape $iterm]] : [continue]}
    }]

    # wire shapes over a pin of the cell: on Metal1 a shape that touches the pin, on Metal2 one that lies over it
    set over {}
    for {set node $first_wire} {$node < [llength $nodes]} {incr node} {
      foreach box [lindex $nodes $node] {
        lassign $box layer x0 y0 x1 y1
        if {$layer ni {Metal1 Metal2}} continue
        foreach cell_pin $cell_pins {
          lassign $cell_pin pin boxes
          foreach pin_box $boxes {
            lassign $pin_box pin_layer px0 py0 px1 py1
            if {$pin_layer ne "Metal1"} continue
            if {!($layer eq "Metal1" ? [touches $box $pin_box] : [overlaps $box $pin_box])} continue
            set common [expr {max(0, min($x1, $px1) - max($x0, $px0)) * max(0, min($y1, $py1) - max($y0, $py0))}]
            lappend over [list $node $common $pin $pin_box $box]
          }
        }
      }
    }

    # Shapes over the cell's pins are tried first, so that where shapes overlap in a loop, the loop is opened there.
    set order [lsort -unique -integer [lmap item $over { lindex $item 0 }]]
    for {set node $first_wire} {$node < [llength $nodes]} {incr node} {
      if {$node ni $order} { lappend order $node }
    }
    set alive $everything
    foreach load $cell_loads { dict unset alive $load }
    set pruned 1
    while {$pruned} {
      set pruned 0
      foreach node $order {
        if {![dict exists $alive $node]} continue
        set next [lmap other [dict get $around $node] { expr {[dict exists $alive $other] ? $other : [continue]} }]
        dict unset alive $node
        set needed 0
        if {[llength $next] > 1} {
          set seen [reach $around $alive [lindex $next 0]]
          foreach other $next { if {![dict exists $seen $other]} { set needed 1; break } }
        }
        if {$needed} { dict set alive $node 1 } else { set pruned 1 }
      }
    }

    set joined [reach $around $alive $driver]
    set cut [lmap node [dict keys $terminals] {
      expr {$node in $cell_loads || [dict exists $joined $node] || ![dict exists $start $node] ? [continue] : [dict get $terminals $node]}
    }]
    if {[llength $cut]} { fault stub "$name runs through $cell: without it the driver no longer reaches [join $cut {, }]" }

    # what is left of the net must lie over no pin of the cell; the shape named is the one with the most area there
    set hit ""
    set most -1
    foreach item $over {
      lassign $item node common
      if {[dict exists $alive $node] && $common > $most} {
        set hit $item
        set most $common
      }
    }
    if {$hit ne ""} {
      lassign $hit node common pin pin_box box
      fault stub "$pin [area {*}[lrange $pin_box 1 end]] lies under [lindex $box 0] of $name\
        [area {*}[lrange $box 1 end]] that the other spares on it still need"
    }
  }
}

puts "spares: [llength $spares] cells in [dict size $clusters] clusters, [llength $pins] pins checked, [dict size $tie_nets] tie nets,\
  [dict size $clock_nets] clock nets, $stubs cells' stubs checked"
puts "faults: [join [lmap {kind count} $counts { list $kind $count }] {, }]"
foreach text $faults { puts "FAIL $text" }
if {[llength $faults]} {
  puts "[llength $faults] faults"
  exit 1
}
puts "spare cell targets met"
