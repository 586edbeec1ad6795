set from_db 1_floorplan.odb
source flow/load.tcl

proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  error "no macro matches $pattern"
}

proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set bank0_ram0 [macro *bank0_ram0*]
set bank0_ram1 [macro *bank0_ram1*]
set bank1_ram0 [macro *bank1_ram0*]
set bank1_ram1 [macro *bank1_ram1*]
set replica [macro *replica*]
set sums [macro *sums*]
lassign [size $bank0_ram0] bank_width bank_height
lassign [size $replica] replica_width replica_height
lassign [size $sums] sums_width sums_height

# the pin edge of every memory faces the logic that reads it
set channel $::env(MACRO_CHANNEL)
set bus_width $::env(BUS_COLUMN_WIDTH)
set core_width [expr {$core_right - $core_left}]
set layout rows
if {$core_width < 2 * $bank_width + $bus_width} { set layout stacks }

# on whole sites and rows from the core's corner
proc snap {value step origin} { expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step} }
set site_width 0.48
set row_height 3.78

if {$layout eq "rows"} {
  # bank 0 along the north edge, bank 1 along the south edge, the bus column midway between each bank's memories
  set east_bank [expr {$core_right - $bank_width}]
  set bus_left [snap [expr {($core_left + $core_right - $bus_width) / 2}] $site_width $core_left]
  set bus_right [expr {$bus_left + $bus_width}]
  place_macro -macro_name [$bank0_ram0 getName] -location [list $core_left [expr {$core_top - $bank_height}]] -orientation R0 -exact
  place_macro -macro_name [$bank0_ram1 getName] -location [list $east_bank [expr {$core_top - $bank_height}]] -orientation R0 -exact
  place_macro -macro_name [$bank1_ram0 getName] -location [list $core_left $core_bottom] -orientation MX -exact
  place_macro -macro_name [$bank1_ram1 getName] -location [list $east_bank $core_bottom] -orientation MX -exact
  set band_top [expr {$core_top - $bank_height - $channel}]
  set band_bottom [expr {$core_bottom + $bank_height + $channel}]
  set sums_bottom [expr {$band_top - ($band_top - $band_bottom) / 3 - $sums_height}]
} else {
  # a narrow outline: both banks stacked against the east edge, the bus column just west of them
  set east_bank [expr {$core_right - $bank_width}]
  set bus_right [snap $east_bank $site_width $core_left]
  set bus_left [expr {$bus_right - $bus_width}]
  set lower_top [expr {$core_top - 2 * $bank_height - $channel}]
  set upper_bottom [expr {$core_bottom + $bank_height + $channel}]
  place_macro -macro_name [$bank0_ram0 getName] -location [list $east_bank [expr {$core_top - $bank_height}]] -orientation R0 -exact
  place_macro -macro_name [$bank0_ram1 getName] -location [list $east_bank $lower_top] -orientation R0 -exact
  place_macro -macro_name [$bank1_ram0 getName] -location [list $east_bank $core_bottom] -orientation MX -exact
  place_macro -macro_name [$bank1_ram1 getName] -location [list $east_bank $upper_bottom] -orientation MX -exact
  set band_top $core_top
  set band_bottom $core_bottom
  set sums_bottom [expr {($upper_bottom + $bank_height + $lower_top - $sums_height) / 2}]
}

# replica memory in the north-west, beside the dither code pins
place_macro -macro_name [$replica getName] -location [list $core_left [expr {$band_top - $replica_height}]] -orientation R0 -exact

# sums memory in the east half, its pins facing the correlator below it
set sums_left [snap [expr {($bus_right + $core_right - $sums_width) / 2}] $site_width $core_left]
set sums_bottom [snap $sums_bottom $row_height $core_bottom]
place_macro -macro_name [$sums getName] -location [list $sums_left $sums_bottom] -orientation R0 -exact

foreach inst [list $bank0_ram0 $bank0_ram1 $bank1_ram0 $bank1_ram1 $replica $sums] {
  $inst setPlacementStatus FIRM
}
# Every memory's NWell reaches 0.23 um past its top and bottom edges, and a row's NWell 0.37 um past the row,
# so rows stop MACRO_HALO_Y short of those edges to keep the PWell between them (NW.b1, 1.8 um) for cells and fill alike.
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# the later steps find the bus column here
odb::dbDoubleProperty_create $block bus_left $bus_left
odb::dbDoubleProperty_create $block bus_right $bus_right

set report [open $build/macros.rpt w]
puts $report "layout $layout"
puts $report [format "bus_column %.2f %.2f" $bus_left $bus_right]
foreach inst [list $bank0_ram0 $bank0_ram1 $bank1_ram0 $bank1_ram1 $replica $sums] {
  set box [$inst getBBox]
  puts $report [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report
write_db $build/2_macros.odb
