set from_db 12_fill.odb
source flow/load.tcl

# both corners and both modes against the built tree
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(EXTRACTION_RULES_HOOK)
source flow/extraction.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# repair on extracted wires
# The capture branches get their wire only in detailed routing, so the scan paths into the capture
# flops meet their late clock first here.
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $build/13_eco.routed.spef
read_corner_spefs $build/13_eco.routed.spef
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
remove_fillers
global_route -start_incremental

# the first site beside a memory's side edge
# A memory's NWell reaches its side edges in places and a cell's NWell 0.29 um past its side, so a cell on the first
# site of a row beside a side edge, 2.08 um off, leaves 1.79 um of PWell against NW.b1's 1.8 um. A blockage 2.5 um
# wide covers that site on both sides of every memory, and legalization moves the cells on it.
set side_clearance [expr {round(2.5 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $side_clearance}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $side_clearance}] [$box yMax]
}

repair_timing -setup -setup_margin 0.0

# lane data into the capture flops
# Hold repair for the scan paths between a lane's two capture leaves put one to three delay cells on most
# lane data bits, which have about 0.4 ns of hold slack at fast, or swapped their input buffers for delay
# cells, and so widened the lanes' data spread past 0.3 ns. The nets from each lane pin to its capture flop
# and the input buffers between them are kept out of it.
set lane_data_nets {}
set lane_data_buffers {}
foreach port [get_ports {lane*_data* lane*_frame}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  lappend lane_data_nets [$net getName]
  foreach iterm [$net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend lane_data_nets [[$output getNet] getName]
        lappend lane_data_buffers [[$iterm getInst] getName]
      }
    }
  }
}
set_dont_touch [get_nets $lane_data_nets]
set_dont_touch [get_cells $lane_data_buffers]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_dont_touch [get_nets $lane_data_nets]
unset_dont_touch [get_cells $lane_data_buffers]
detailed_placement
check_placement -verbose

# new and moved cells lose their wires, and the router joins them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $build/13_eco.drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $build/13_eco.antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/13_eco.odb
write_def $build/13_eco.def
write_verilog $build/13_eco.v
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $build/13_eco.spef
read_corner_spefs $build/13_eco.spef

write_scene_slacks $build/13_eco.timing.rpt
