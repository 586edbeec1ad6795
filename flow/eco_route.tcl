# the session's layout and the file of its routed nets, the placed and routed ones unless the caller names others
set eco_def [expr {[info exists ::env(ECO_DEF)] ? $::env(ECO_DEF) : "placed"}]
set routed_def [expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "routed"}]
source flow/eco_load.tcl
set block [ord::get_db_block]

# lane nets
# each lane clock from its pin through its tree and capture branch, and each data and frame pin through its input
# buffer to the capture flops
set lane_nets {}
foreach net [$block getNets] {
  if {[regexp {^(lane\d_clk|lane\d_capture.*|clknet_.*lane\d_clk)$} [$net getName]]} { dict set lane_nets [$net getName] 1 }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^lane\d_(data|frame)} [$bterm getName]]} continue
  set net [$bterm getNet]
  dict set lane_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { dict set lane_nets [[$output getNet] getName] 1 }
    }
  }
}

# held wires
# Every routed net that the patch leaves alone becomes a special net with its wires as special shapes, which the
# router neither moves nor routes again. Only the changed nets, which have no wire, are routed here.
set held {}
set lane_shapes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  lappend held $net
  if {[dict exists $lane_nets [$net getName]]} { dict set lane_shapes [$net getName] $shapes }
}
puts "eco: [llength $held] nets held"

# keep-out around the lane nets
# A new wire beside a capture wire adds coupling to it: a first route moved lanes 1 and 2 by up to 21 ps. The router
# keeps new wires this far from every capture branch shape on the shape's own layer and the given number of layers
# above and below it, Metal1 aside, where the cells' pins lie.
set tech [ord::get_db_tech]
set margin [expr {int($::env(ECO_LANE_KEEPOUT) * [$tech getDbUnitsPerMicron])}]
set metals [lmap number {1 2 3 4 5} { $tech findLayer Metal$number }]
set obstructions 0
dict for {name shapes} $lane_shapes {
  foreach item $shapes {
    if {[lindex $item 0] ne "box"} continue
    lassign $item kind layer x0 y0 x1 y1
    if {[$layer getName] ni $::env(ECO_LANE_KEEPOUT_LAYERS)} continue
    set position [lsearch $metals $layer]
    for {set other [expr {$position - $::env(ECO_LANE_KEEPOUT_ADJACENT)}]} {$other <= $position + $::env(ECO_LANE_KEEPOUT_ADJACENT)} {incr other} {
      if {$other < 1 || $other >= [llength $metals]} continue
      odb::dbObstruction_create $block [lindex $metals $other] [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]
      incr obstructions
    }
  }
}
puts "eco: $obstructions keep-out boxes around [dict size $lane_shapes] lane nets"

# one pass of several
# With ECO_ROUTE_NETS naming a file, only the nets that it lists are routed here, and every other net without a wire
# waits as an empty special net. With ECO_GUARD_PINS, every signal pin of the cells that it names, but those on the
# nets routed here, is covered on Metal2 by the shapes of a guard net that only this session holds, so that no new
# wire passes over it. The router crosses plain obstructions there.
set waiting {}
if {[info exists ::env(ECO_ROUTE_NETS)]} {
  set wanted {}
  foreach name [split [string trim [read [set file [open $::env(ECO_ROUTE_NETS)]]]] "\n"] { dict set wanted $name 1 }
  close $file
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $wanted [$net getName]]} continue
    $net setSpecial
    lappend waiting $net
  }
  puts "eco: [dict size $wanted] nets to route, [llength $waiting] left for a later pass"
}
if {[info exists ::env(ECO_GUARD_PINS)]} {
  set guard [odb::dbNet_create $block eco_pin_guard]
  $guard setSpecial
  set guard_wire [odb::dbSWire_create $guard ROUTED]
  set guarded 0
  foreach inst [$block getInsts] {
    if {![string match $::env(ECO_GUARD_PINS) [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {!([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        if {[$layer getName] ne "Metal1"} continue
        odb::dbSBox_create $guard_wire [$tech findLayer Metal2] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr guarded
    }
  }
  lappend held $guard
  puts "eco: $guarded pins guarded"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
global_route -verbose
detailed_route -output_drc $build/$stage.drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
# the held nets' special shapes are dropped before the changed nets are written, since only those are taken
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $build/$stage.$routed_def.def
