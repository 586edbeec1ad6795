set from_db $::env(SPARES_FROM)
source flow/load.tcl
set stage $::env(SPARES_STAGE)

proc um {value} { expr {double($value) / $::dbu} }
proc plain {name} { string map {\\ {}} $name }

# the start: every cell's place, to find what moved at the end
source flow/place_changed.tcl
set before [cell_places]

set core [$block getCoreArea]

# the bus column, from the fence of its north stages, since the layout's DEF carries no properties
set region [$block findRegion bus_north]
if {$region eq "NULL"} { error "no bus_north region" }
set box [lindex [$region getBoundaries] 0]
set bus_left [um [$box xMin]]
set bus_right [um [$box xMax]]
proc half {x} { expr {$x < $::bus_left ? "west" : "east"} }

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isFiller] && ![string match sg13g2_antenna* [$master getName]]}
}

# places of the clusters
# A grid over each half of the core, west and east of the bus column, with one cluster at the centre of the cells of
# each tile, and one more cluster in each half at the registers of each unit whose control logic later fixes are
# likely to change.
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set anchors {}
foreach {side left right} [list west [$core xMin] [expr {int($bus_left * $dbu)}] east [expr {int($bus_right * $dbu)}] [$core xMax]] {
  set columns [expr {int(ceil(double($right - $left) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  set width [expr {double($right - $left) / $columns}]
  set height [expr {double([$core dy]) / $rows}]
  set sums {}
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} continue
    lassign [$inst getLocation] x y
    if {$x < $left || $x >= $right} continue
    set tile [expr {int(($x - $left) / $width)}],[expr {int(($y - [$core yMin]) / $height)}]
    if {![dict exists $sums $tile]} { dict set sums $tile {0 0 0} }
    lassign [dict get $sums $tile] count sum_x sum_y
    dict set sums $tile [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  foreach tile [lsort -dictionary [dict keys $sums]] {
    lassign [dict get $sums $tile] count sum_x sum_y
    if {$count < $::env(SPARE_TILE_CELLS)} continue
    lappend anchors [list grid_${side}_$tile [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# control registers of the units, by name
set units {
  align {u_align.* g_lane*.u_lane.u_fifo.read_count* g_lane*.u_lane.u_fifo.u_pointer_sync.*}
  lms {u_lms.acquire* u_lms.active u_lms.bc_* u_lms.coef_rd_* u_lms.cur_* u_lms.dirty* u_lms.epoch* u_lms.go
    u_lms.held_* u_lms.in_taps u_lms.live u_lms.locked* u_lms.other_item* u_lms.other_valid* u_lms.other_write*
    u_lms.plus* u_lms.prev_* u_lms.read_pending u_lms.run_* u_lms.sent u_lms.slot* u_lms.step* u_lms.sub*
    u_lms.tie* u_lms.trim* u_lms.update_done u_lms.win* u_lms.write_tap*}
  correlator {u_correlator.block_discarded u_correlator.energy_count* u_correlator.fill_half u_correlator.fin_*
    u_correlator.hold_pass* u_correlator.hold_tag* u_correlator.hold_valid u_correlator.pair_tag*
    u_correlator.rd_bank u_correlator.read_* u_correlator.sums_read_last}
  ring {u_ring.*}
  output {u_output.*}
}
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} { lappend registers $inst }
}
dict for {unit patterns} $units {
  set sums {west {0 0 0} east {0 0 0}}
  foreach inst $registers {
    set name [plain [$inst getName]]
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1; break } }
    if {!$hit} continue
    lassign [$inst getLocation] x y
    set side [half [um $x]]
    lassign [dict get $sums $side] count sum_x sum_y
    dict set sums $side [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  dict for {side sum} $sums {
    lassign $sum count sum_x sum_y
    if {$count < $::env(SPARE_UNIT_REGISTERS)} continue
    lappend anchors [list ${unit}_$side [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# the cells of a cluster
set kinds {}
foreach entry $::env(SPARE_CLUSTER) {
  lassign [split $entry :] master count
  if {[[ord::get_db] findMaster $master] eq "NULL"} { error "no master $master" }
  lappend kinds $master $count
}
set flop_master [[ord::get_db] findMaster $::env(SPARE_FLOP)]
set low_master [[ord::get_db] findMaster sg13g2_tielo]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]

# keep-outs: the bus column, each memory's pin strip, the lane capture bands and the placement blockages
set keepouts [list [list [expr {int($bus_left * $dbu)}] [$core yMin] [expr {int($bus_right * $dbu)}] [$core yMax]]]
set strip [expr {int(10.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    lappend keepouts [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]]
  } else {
    lappend keepouts [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]]
  }
}
lappend keepouts {*}[lane_bands]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# rows and their used sites
# A site is used by any cell but fill, and by a keep-out. Fill under a spare is taken out and drawn again at the end.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set width [[$row getSite] getWidth]
  set count [$row getSiteCount]
  set used [string repeat 0 $count]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $y || $y0 >= $y + [[$row getSite] getHeight]} continue
    set first [expr {max(0, ($x0 - $x) / $width)}]
    set last [expr {min($count - 1, ($x1 - $x - 1) / $width)}]
    if {$first <= $last} { set used [string replace $used $first $last [string repeat 1 [expr {$last - $first + 1}]]] }
  }
  dict set rows $y [list $x $width $count [$row getOrient] $used]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc mark {inst} {
  global rows row_height
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows $y]} continue
    lassign [dict get $rows $y] x width count orient used
    set first [expr {max(0, ([$box xMin] - $x) / $width)}]
    set last [expr {min($count - 1, ([$box xMax] - $x - 1) / $width)}]
    if {$first <= $last} {
      dict set rows $y [list $x $width $count $orient [string replace $used $first $last [string repeat 1 [expr {$last - $first + 1}]]]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict for {y row} $rows {
      if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
      lassign $row x width count orient used
      set first [expr {max(0, ([$box xMin] - $x) / $width)}]
      set last [expr {min($count - 1, ([$box xMax] - $x - 1) / $width)}]
      if {$first <= $last} {
        dict set rows $y [list $x $width $count $orient [string replace $used $first $last [string repeat 1 [expr {$last - $first + 1}]]]]
      }
    }
    continue
  }
  mark $inst
}

set held_layers {Metal1 Metal2}
source flow/held_wires.tcl

# Each cell takes the free place nearest to its target where none of its pins lies under a held wire, searched within
# the window and then within twice and four times it. The fill under it goes later.
set window [expr {int($::env(SPARE_WINDOW) * $dbu)}]
proc place_near {cells target_x target_y {window 0}} {
  global rows
  if {!$window} { set window $::window }
  set widths [lmap inst $cells { [$inst getMaster] getWidth }]
  set sites [tcl::mathop::+ {*}$widths]
  set candidates {}
  dict for {y row} $rows {
    if {abs($y - $target_y) > $window} continue
    lassign $row x width count orient used
    set need [expr {$sites / $width}]
    set low [expr {max(0, ($target_x - $window - $x) / $width)}]
    set high [expr {min($count - $need, ($target_x + $window - $x) / $width)}]
    for {set site $low} {$site <= $high} {incr site} {
      set run [string first 1 $used $site]
      if {$run >= 0 && $run < $site + $need} { set site $run; continue }
      set site_x [expr {$x + $site * $width}]
      lappend candidates [list [expr {abs($site_x - $target_x) + abs($y - $target_y)}] $site_x $y $orient]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance site_x y orient
    foreach inst $cells cell_width $widths {
      $inst setOrient $orient
      $inst setLocation $site_x $y
      incr site_x $cell_width
    }
    if {[llength [blocked_cells $cells]]} continue
    foreach inst $cells {
      $inst setPlacementStatus LOCKED
      mark $inst
    }
    return
  }
  if {$window < 4 * $::window} {
    place_near $cells $target_x $target_y [expr {2 * $window}]
    return
  }
  error "no free place for [join [lmap inst $cells { $inst getName }] {, }] within [expr {4 * $::env(SPARE_WINDOW)}] um"
}

# ties
# Every spare has a tie cell of its own, abutting it, on a net that reaches only that spare's inputs, so that a later
# change frees one spare by cutting its own tie net and leaves every other spare tied. Logic inputs and the flop's data
# and scan inputs are tied low, the flop's reset high.
proc tie {name master pin pins} {
  global block
  set net [odb::dbNet_create $block $name]
  set cell [odb::dbInst_create $block $master [string map {_low_ _tielo_ _high_ _tiehi_} $name]]
  [$cell findITerm $pin] connect $net
  foreach iterm $pins { $iterm connect $net }
  return $cell
}

# clock leaves for the spare flops
# A flop whose clock pin no clock reaches would be an unclocked register, so each spare flop goes on the last level of
# the core clock tree, where no clock gate drives it, while the net has room under the fanout limit. The leaves, which
# drive registers alone, are full but for a few in the east half, so a net that drives leaf buffers alone serves too;
# its clock arrives a buffer earlier. A cluster takes the nearest such net, and its flop is placed by the net's driver,
# which keeps the net's added wire short.
set max_fanout $::env(SPARE_MAX_FANOUT)
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc loads {net} { lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} } }
proc is_leaf {net} {
  set loads [loads $net]
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match *lgcp* [$master getName]] || [$master isBlock]} { return 0 }
  }
  expr {[llength $loads] > 0}
}
proc is_above_leaves {net} {
  set loads [loads $net]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return 0 }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || ![is_leaf $output]} { return 0 }
  }
  expr {[llength $loads] > 0}
}
set room {}
set leaf_driver {}
set levels {leaf 0 above 0}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] || [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set loads [llength [loads $net]]
  if {$loads >= $max_fanout} continue
  if {[is_leaf $net]} {
    set level leaf
  } elseif {[is_above_leaves $net]} {
    set level above
  } else {
    continue
  }
  if {[clock_source $net] ne "core_clk"} continue
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq ""} continue
  dict set room [$net getName] [expr {$max_fanout - $loads}]
  dict incr levels $level
  set box [$driver getBBox]
  dict set leaf_driver [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "spares: [dict get $levels leaf] core_clk leaves and [dict get $levels above] nets above them under the fanout limit,\
  room for [tcl::mathop::+ {*}[dict values $room]] loads"

# the nearest pairs of cluster and clock net first, each net taking flops while it has room
set pairs {}
set index 0
foreach anchor $anchors {
  lassign $anchor place x y
  dict for {name place} $leaf_driver {
    lassign $place driver_x driver_y
    lappend pairs [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $index $name]
  }
  incr index
}
set clock_leaf {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance index name
  if {[dict exists $clock_leaf $index] || [dict get $room $name] == 0} continue
  dict set clock_leaf $index $name
  dict incr room $name -1
}

# the clusters, each spare with its tie cell taking the place nearest the anchor that is left, the widest first, and the
# flop with its two tie cells by the driver of its clock net
set added {}
set clusters {}
set number 0
foreach anchor $anchors {
  lassign $anchor place x y
  set prefix spare_[format %02d $number]
  set members {}
  dict for {master count} $kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[string range $master 7 end]_$index]
    }
  }
  set pairs {}
  set index 0
  foreach inst $members {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    lappend pairs [list $inst [tie ${prefix}_low_$index $low_master L_LO $inputs]]
    incr index
  }
  foreach pair [lsort -command {apply {{a b} { expr {[[[lindex $b 0] getMaster] getWidth] - [[[lindex $a 0] getMaster] getWidth]} }}} $pairs] {
    place_near $pair [expr {int($x)}] [expr {int($y)}]
    lappend added {*}$pair
  }

  set leaf [dict get $clock_leaf $number]
  set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
  set low [tie ${prefix}_low_$index $low_master L_LO [lmap pin {D SCD SCE} { $flop findITerm $pin }]]
  set high [tie ${prefix}_high_0 $high_master L_HI [list [$flop findITerm RESET_B]]]
  place_near [list $low $flop $high] {*}[dict get $leaf_driver $leaf]
  [$flop findITerm CLK] connect [$block findNet $leaf]
  lappend added $low $flop $high
  lassign [$flop getLocation] flop_x flop_y
  lappend clusters [list $prefix $place $members $flop]
  puts [format "spares: %s at %.1f %.1f um (%s), flop at %.1f %.1f um on %s" $prefix [um $x] [um $y] $place \
    [um $flop_x] [um $flop_y] $leaf]
  incr number
}

foreach inst $added { $inst setPlacementStatus PLACED }

# fill under the new cells
set spans {}
foreach inst $added {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  if {![dict exists $spans [$box yMin]]} continue
  foreach span [dict get $spans [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# supplies
global_connect

# the new nets and the clock nets that gained a sink are routed later, with every other wire held
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match spare_* $name] && $name ni [dict values $clock_leaf]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
set out [open $build/$stage.rerouted w]
puts $out [join [lsort $rerouted] \n]
close $out
set out [open $build/$stage.clock_nets w]
puts $out [join [lsort -unique [dict values $clock_leaf]] \n]
close $out
puts "spares: [llength $rerouted] nets to route, [llength [lsort -unique [dict values $clock_leaf]]] of them clock nets"

puts "spares: [llength $added] cells added in [llength $clusters] clusters, $fill_removed fill cells taken out"

# kept cells must not have moved
check_unmoved $before spares

write_db $build/$stage.placed.odb
write_def $build/$stage.placed.def
