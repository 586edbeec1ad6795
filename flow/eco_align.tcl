set from_db $::env(ECO_FROM)
source flow/load.tcl
set stage $::env(ECO_STAGE)

# patch
# Each cell of the new cones comes with its pins, and each pin with a net that is new, a port, a kept net by name,
# or the net that a kept register or macro pin drives. The changed registers' data pins then move to the new cones.
set cells {}
set data {}
set in [open $::env(ECO_PATCH)]
while {[gets $in line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    cell { lappend cells [list [lindex $line 1] [lindex $line 2] {}] }
    data { lappend data [lrange $line 1 end] }
    default {
      set last [lindex $cells end]
      lset cells end 2 [concat [lindex $last 2] [list [list [lindex $line 0] [lrange $line 1 end]]]]
    }
  }
}
close $in

proc is_load {iterm} {
  expr {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}
}

# the net behind a reference; a port gives the net after its input buffer or hold delay, so that the port keeps
# one load
proc patch_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "no port $name" }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] { expr {[is_load $iterm] ? $iterm : [continue]} }]
      set buffer [[[lindex $loads 0] getInst] getMaster]
      if {[llength $loads] != 1 || !([string match sg13g2_buf* [$buffer getName]] || [string match sg13g2_dlygate* [$buffer getName]])} {
        error "port $name has no single input buffer"
      }
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
      if {$net eq "NULL"} { error "no net $name" }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no instance $name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net on $name/$pin" }
      return [$iterm getNet]
    }
  }
  error "unknown reference $reference"
}

# the start: every cell's place, to find what moved at the end
source flow/place_changed.tcl
set before [cell_places]
set touched {}

# new cells
set added {}
foreach cell $cells {
  lassign $cell name master pins
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} { error "no master $master" }
  if {[$block findInst $name] ne "NULL"} { error "instance $name exists" }
  set inst [odb::dbInst_create $block $library_cell $name]
  foreach pin $pins {
    lassign $pin pin_name reference
    set net [patch_net $reference]
    [$inst findITerm $pin_name] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
}

# changed registers onto their new cones
foreach entry $data {
  set reference [lassign $entry register]
  set inst [$block findInst $register]
  if {$inst eq "NULL"} { error "no register $register" }
  set iterm [$inst findITerm D]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  set net [patch_net $reference]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# dead gates
# Starting from the nets that the registers left, a logic cell whose outputs reach no input pin and no port is
# removed, with the antenna diodes on its outputs, and its inputs are looked at in turn. Registers, clock gates and
# the clock tree keep their loads.
proc is_logic {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  expr {[$master getType] eq "CORE" && ![$master isFiller] && ![string match sg13g2_antenna* $name] \
    && ![string match *df* $name] && ![string match *lgcp* $name] && ![string match *dll* $name] \
    && ![string match *sighold* $name]}
}
set removed {}
set queue [dict keys $touched]
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver {}
  set used 0
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} { set used 1 } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$used || $driver eq "" || ![is_logic $driver]} continue
  set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  foreach output $outputs {
    foreach iterm [$output getITerms] { if {[is_load $iterm]} { set used 1 } }
    if {[llength [$output getBTerms]]} { set used 1 }
  }
  if {$used} continue
  set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]} }]
  foreach output $outputs {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $driver} { lappend removed [[$iterm getInst] getName]; odb::dbInst_destroy [$iterm getInst] }
    }
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach input $inputs { dict set touched $input 1; lappend queue $input }
}
set out [open $build/$stage.removed w]
puts $out [join [lsort $removed] \n]
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed"

# fanout of kept nets
# A kept register or port buffer that would drive more than the library's fanout limit hands the new cones' loads
# on it to buffers of their own, each with at most that many.
set max_fanout $::env(ECO_MAX_FANOUT)
set fanout_master [[ord::get_db] findMaster $::env(ECO_FANOUT_BUFFER)]
set added_names {}
foreach inst $added { dict set added_names [$inst getName] 1 }
set boundary {}
foreach cell $cells {
  foreach pin [lindex $cell 2] {
    lassign $pin pin_name reference
    if {[lindex $reference 0] eq "new"} continue
    dict lappend boundary [[patch_net $reference] getName] [[$block findInst [lindex $cell 0]] findITerm $pin_name]
  }
}
set fanout_buffers 0
dict for {name new_loads} $boundary {
  set net [$block findNet $name]
  set loads [llength [lmap iterm [$net getITerms] { expr {[is_load $iterm] ? $iterm : [continue]} }]]
  if {$loads <= $max_fanout} continue
  set groups [expr {([llength $new_loads] + $max_fanout - 1) / $max_fanout}]
  if {$loads - [llength $new_loads] + $groups > $max_fanout} { error "net $name keeps [expr {$loads - [llength $new_loads]}] loads" }
  for {set group 0} {$group < $groups} {incr group} {
    set buffer [odb::dbInst_create $block $fanout_master eco_align_fanout$fanout_buffers]
    set output [odb::dbNet_create $block eco_align_fanout_net$fanout_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm [lrange $new_loads [expr {$group * $max_fanout}] [expr {($group + 1) * $max_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $output
    }
    lappend added $buffer
    dict set added_names [$buffer getName] 1
    dict set touched [$output getName] 1
    incr fanout_buffers
  }
}
puts "eco: $fanout_buffers fanout buffers"

# places for the new cells
# Each new cell starts at the mean of the cells it connects to, kept cells fixed, and the means are taken again
# until they settle, so that a cone lies between the registers that it joins.
set place {}
foreach inst $added { dict set place [$inst getName] {} }
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $place $name]} {
          if {[dict get $place $name] eq ""} continue
          lassign [dict get $place $name] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# the changed nets lose their wires
# The router would also move wires of nets beside them, the lane clock branches and capture data nets among them,
# so the changed nets are routed later in a session of their own with every other wire held.
set rerouted {}
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
set out [open $build/$stage.rerouted w]
puts $out [join [lsort $rerouted] \n]
close $out
puts "eco: [llength $rerouted] nets to route again"

source flow/held_wires.tcl

# room for them
# Fill around the new cells is taken out and drawn again at the end. Every other cell is locked, so that only
# the new cells move in legalization. A new cell under a held wire gets a blockage over its place and is legalized
# again, until none is left.
set fill_removed [remove_fill_near $added [expr {int($::env(ECO_WINDOW) * $dbu)}]]
set locked [lock_others $added]
proc legalize_new {} {
  global added blockages block
  detailed_placement
  for {set round 1} {$round <= $::env(ECO_PLACE_ROUNDS)} {incr round} {
    set blocked [blocked_cells $added]
    puts "eco: placement round $round, [llength $blocked] new cells under held wires"
    if {![llength $blocked]} return
    foreach inst $blocked {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    detailed_placement
  }
  if {[llength [blocked_cells $added]]} { error "new cells under held wires after $::env(ECO_PLACE_ROUNDS) rounds" }
}
set blockages {}

# The lane capture wires run in bands beside the lane pins. New cells stay out of them, so that new wires cross
# them only to reach kept cells there.
if {$::env(ECO_LANE_BANDS)} {
  foreach band [lane_bands] { lappend blockages [odb::dbBlockage_create $block {*}$band] }
}
legalize_new

# sizes of the new cells
# The new cells come in at the sizes that synthesis gave them, for a netlist without wires. With the kept cells
# untouched, setup repair may only resize new ones, on wires estimated from their legal places, and the margin
# covers the detours of routing round held wires. Larger cells are legalized again.
set ::clock_tree_built 1
source flow/scenes.tcl
estimate_parasitics -placement
puts "eco: func slow setup before sizing [format %.3f [sta::worst_slack -max -scene func_slow]] ns"
set kept_names [lmap inst [$block getInsts] { expr {[dict exists $added_names [$inst getName]] ? [continue] : [$inst getName]} }]
set kept_nets [lmap net [$block getNets] { expr {[string match eco_align_* [$net getName]] ? [continue] : [$net getName]} }]
set_dont_touch [get_cells $kept_names]
set_dont_touch [get_nets $kept_nets]
repair_timing -setup -sequence size -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
unset_dont_touch [get_nets $kept_nets]
unset_dont_touch [get_cells $kept_names]

# the repair may still put a delay cell on a new net to keep hold, which the patch does not hold
set extra {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $added_names [$inst getName]]} { lappend extra [$inst getName] }
}
if {[llength $extra]} { remove_buffers {*}$extra }
puts "eco: func slow setup after sizing [format %.3f [sta::worst_slack -max -scene func_slow]] ns, [llength $extra] cells of the repair taken out"
legalize_new

foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach inst $locked { $inst setPlacementStatus PLACED }
set displacement 0.0
foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts "eco: $fill_removed fill cells taken out, largest move of a new cell [format %.1f $displacement] um"

# kept cells must not have moved
check_unmoved $before eco

global_connect
write_db $build/$stage.placed.odb
write_def $build/$stage.placed.def
