set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set check $::env(CHECK_DIR)
set corner $::env(CORNER)

# the routed block under the delivered constraints, as its model is timed
read_db $build/$::env(VIEW_STAGE).odb
source flow/libraries.tcl
read_corner_libraries $corner
read_spef $views/tiadc_cal.$corner.spef
puts "views loaded from here"
read_sdc $check/model_$corner.sdc

source scripts/port_timing.tcl
write_port_timing $check/bound_$corner.ports
