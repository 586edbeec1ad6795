set from_db 6_grid.odb
source flow/load.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
write_db $build/7_global.odb
write_def $build/7_global.def

# the netlist for the equivalence check, without the scan outputs that the RTL ties low
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} { odb::dbBTerm_destroy $port }
}
write_verilog $build/7_global.noscan.v
