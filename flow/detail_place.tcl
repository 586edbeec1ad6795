set from_db 7_global.odb
source flow/load.tcl

# the 640 MS/s grade's read registers and reset trees
if {[info exists ::env(READ_REGISTERS_AT_PINS)] && $::env(READ_REGISTERS_AT_PINS)} {
  source flow/read_registers.tcl
}
if {[info exists ::env(RESET_TREE_MIN)] && $::env(RESET_TREE_MIN) > 0} {
  source flow/reset_tree.tcl
}

# port buffers
# Every port that switches gets a buffer of its own, placed at the pin. The tool leaves the clock ports
# to their trees, and scan_en and test_mode are buffered too because the layout holds no case analysis.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

write_db $build/8_detail.odb
write_def $build/8_detail.def
write_verilog $build/8_detail.v
