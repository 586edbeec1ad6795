set from_db 12_fill.odb
source flow/load.tcl

# both corners and both modes against the built tree
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set slow_names [lmap lib [get_libs *] { get_name $lib }]
foreach lib $fast_libs { read_liberty $lib }
set fast_names [lmap lib [get_libs *fast*] { get_name $lib }]
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_names
  define_scene ${mode}_fast -mode $mode -liberty $fast_names
  read_sdc constraints/tiadc_cal.$mode.sdc
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# extraction as the sign-off does it
# setRC.tcl gives Via1 to Via4 2 ohm for the estimates, a tenth of the kit's 20 ohm, and that also reaches the
# extraction. The cut layers therefore take the kit LEF's resistances first.
set_extraction_rules_file $::env(EXTRACT_RULES)
set kit_lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
while {[gets $kit_lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} continue
  if {[regexp {^END\s} $line]} { set layer "" }
  if {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [[$tech findLayer $layer] getType] eq "CUT"} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $kit_lef

# The extraction is nominal. The slow and fast scenes read copies with its capacitance scaled by
# EXTRACT_CAP_SCALE, which are the max and min RC that the sign-off times against.
proc read_corner_spefs {nominal} {
  set in [open $nominal]
  set text [read $in]
  close $in
  foreach corner {slow fast} scale $::env(EXTRACT_CAP_SCALE) {
    set file [file rootname $nominal].$corner.spef
    set out [open $file w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    foreach mode {func shift} { read_spef -corner ${mode}_$corner $file }
  }
}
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
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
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

set report [open $build/13_eco.timing.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $report [format "%-10s wns %7.3f tns %9.3f hold_wns %7.3f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $report
