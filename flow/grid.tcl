set from_db 5_scan.odb
source flow/load.tcl

source flow/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1, straps on TopMetal1, which are the block's supply pins
# Metal5 stays free for signals over the logic, since it runs in the rails' direction and could not join them
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: Metal5 straps across their Metal4 supply pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  define_pdn_grid -name $name -macro -instances $name -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $name -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.0
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/6_grid.odb
