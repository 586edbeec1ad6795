set from_db 13_eco.odb
source flow/load.tcl

set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(EXTRACTION_RULES_HOOK)
source flow/extraction.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $build/13_size.routed.spef
read_corner_spefs $build/13_size.routed.spef
write_scene_slacks $build/13_size.before.rpt

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# lane capture branches and data nets as trimmed
set lane_nets {}
set lane_cells [lmap inst [$block getInsts] { expr {[string match lane?_capture_* [$inst getName]] ? [$inst getName] : [continue]} }]
foreach port [get_ports {lane*_data* lane*_frame}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  lappend lane_nets [$net getName]
  foreach iterm [$net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend lane_nets [[$output getNet] getName]
        lappend lane_cells [[$iterm getInst] getName]
      }
    }
  }
}
set_dont_touch [get_nets $lane_nets]
set_dont_touch [get_cells $lane_cells]

# cells sized down where setup keeps its margin at every corner
# The sign-off times the layout without its fill, which costs setup that it does not see (0.05 ns in release 1.2,
# 0.14 ns in release 1.1), so a path is never sized down below this margin.
remove_fillers
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(SIZE_SETUP_MARGIN) -skip_cell_moves -skip_buffering

# slew, capacitance and hold after the new sizes
# Setup repair on extracted wires can leave a weak buffer on a long net, such as one to the replica memory's
# write enables, over the memory pins' slew limit, so the design rules are repaired here too.
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_dont_touch [get_nets $lane_nets]
unset_dont_touch [get_cells $lane_cells]
detailed_placement
check_placement -verbose

# resized and moved cells lose their wires, and the router joins them again
set touched {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    if {$master ne [[$inst getMaster] getName]} { incr resized }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "size: $resized cells resized, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $build/13_size.drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $build/13_size.antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/13_size.odb
write_def $build/13_size.def
write_verilog $build/13_size.v
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $build/13_size.spef
read_corner_spefs $build/13_size.spef

# slacks and slews after the step
write_scene_slacks $build/13_size.timing.rpt
report_check_types -max_slew -max_capacitance -violators > $build/13_size.electrical.rpt
