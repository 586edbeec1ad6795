set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set stage $::env(ECO_STAGE)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set_thread_count $::env(THREADS)
source flow/lef.tcl
read_def $build/$stage.placed.def
set block [ord::get_db_block]

# held wires
# Every routed net that the patch leaves alone becomes a special net with its wires as special shapes, which the
# router neither moves nor routes again. Only the changed nets, which have no wire, are routed here.
set held {}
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
}
puts "eco: [llength $held] nets held"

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
write_def $build/$stage.routed.def
