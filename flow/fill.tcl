set from_db 11_route.odb
source flow/load.tcl

# plain fill only, because the kit's decap cells break Metal1 spacing (M1.b) beside some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/12_fill.odb
write_def $build/12_fill.def
write_verilog $build/12_fill.v
