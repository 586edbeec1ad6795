set from_db 4_keepouts.odb
source flow/load.tcl

# every flop becomes its scan twin, with the scan enable on SCE
# this runs before the grid, which makes the swap crash on this kit
set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $flop }
  incr swapped
}
puts "scan flops: $swapped"

write_db $build/5_scan.odb
