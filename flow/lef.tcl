# the platform's views come first, as the sign-off reads them; its technology LEF differs from the kit's in its vias
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  if {[file exists $platform/lef/$master.lef]} {
    read_lef $platform/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
