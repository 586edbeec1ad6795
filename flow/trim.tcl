set from_db $::env(TRIM_FROM)
source flow/load.tcl
set stage $::env(TRIM_STAGE)

# edits of this round
# Each line names a lane's branch cell, the edit and the master: "size" swaps the cell for another size, and
# "clone" adds a leaf of that master beside it, on the same capture wire, which takes over the given number of
# the leaf's flops. A clone puts one more input at the end of the capture wire, so it adds mostly wire delay.
set edits {}
set in [open $::env(TRIM_EDITS)]
while {[gets $in line] >= 0} {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line ne ""} { lappend edits $line }
}
close $in

proc signal_iterms {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { set input $iterm } elseif {[$iterm isOutputSignal]} { set output $iterm }
  }
  list $input $output
}

set changed {}
set touched_nets {}
foreach edit $edits {
  lassign $edit name action master count
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match lane?_capture_* $name]} { error "no capture branch cell $name" }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  lassign [signal_iterms $inst] input output
  switch $action {
    size {
      unset_dont_touch $name
      replace_cell $name $master
      set_dont_touch $name
      lappend changed $inst
      lappend touched_nets [$input getNet] [$output getNet]
    }
    clone {
      # the uppermost flops of the leaf go to the clone
      regexp {^(lane\d)_capture_leaf\d$} $name -> lane
      set index 0
      while {[$block findInst ${lane}_capture_leaf$index] ne "NULL"} { incr index }
      set clone [odb::dbInst_create $block $cell ${lane}_capture_leaf$index]
      set net [odb::dbNet_create $block ${lane}_capture$index]
      $net setSigType CLOCK
      lassign [signal_iterms $clone] clone_input clone_output
      foreach wire [list [$input getNet] [$output getNet]] { unset_dont_touch [$wire getName] }
      $clone_input connect [$input getNet]
      $clone_output connect $net
      set flops [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {$count >= [llength $flops]} { error "$name drives [llength $flops] flops, fewer than $count and one" }
      set flops [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 2] < [lindex [$b getAvgXY] 2] ? 1 : -1}
      }}} $flops]
      foreach iterm [lrange $flops 0 [expr {$count - 1}]] {
        $iterm disconnect
        $iterm connect $net
      }
      foreach wire [list [$input getNet] [$output getNet] $net] { set_dont_touch [$wire getName] }
      $clone setLocation {*}[$inst getLocation]
      $clone setPlacementStatus PLACED
      set_dont_touch [$clone getName]
      lappend changed $clone
      lappend touched_nets [$input getNet] [$output getNet] $net
    }
    default { error "unknown edit $action" }
  }
  puts "trim: $edit"
}

# legal places for the changed cells alone
# Fill around them is taken out first and drawn again at the end, so that only the new and resized cells
# move and every other cell keeps its place.
source flow/place_changed.tcl
set removed [remove_fill_near $changed [expr {20.0 * $dbu}]]
set locked [lock_others $changed]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "trim: [llength $changed] cells placed, $removed fill cells taken out"

# the changed cells' nets are routed again
# A capture wire keeps its wire, and the router only joins the moved or added leaf pins to it. Taken off
# and routed again, it would get new turns for its least length, which move a lane by up to 60 ps.
global_route -start_incremental
foreach net [lsort -unique $touched_nets] {
  if {[string match *_capture_wire* [$net getName]]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build/$stage.drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $build/$stage.antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
