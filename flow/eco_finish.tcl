set eco_def spliced
source flow/eco_load.tcl

check_antennas -report_file $build/$stage.antenna.rpt

# fill, and supplies, whose rules a DEF does not carry
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
source flow/supplies.tcl
check_placement -verbose

write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
