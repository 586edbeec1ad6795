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

# inferred clock gates open in shift
# Synthesis ties the test enable of a gate that it infers low, so that gate gets scan_en here, as the wrappers'
# gates have it from the RTL.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  set tied 0
  foreach iterm [[$test_enable getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {!$tied} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "clock gates opened by scan_en: $opened"

write_db $build/5_scan.odb
