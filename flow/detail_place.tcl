set from_db 7_global.odb
source flow/load.tcl

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

write_db $build/8_detail.odb
write_def $build/8_detail.def
write_verilog $build/8_detail.v
