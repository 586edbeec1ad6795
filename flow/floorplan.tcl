source flow/load.tcl

# cell area of the scanned netlist
# flops count at the size of their scan twins, since they are swapped after this step
set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The core is fixed at the size frozen with the RTL, 3:2 at 52% of the area at freeze, so that later netlists
# keep the outline.
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sites [expr {round($::env(CORE_WIDTH) / $site_width)}]
set rows [expr {round($::env(CORE_HEIGHT) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# room for the core ring, on whole sites and rows
set margin_x [expr {$::env(CORE_MARGIN_SITES) * $site_width}]
set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set report [open $build/floorplan.rpt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
write_db $build/1_floorplan.odb
