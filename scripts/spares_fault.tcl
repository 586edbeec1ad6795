read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the spare to move, by default the first spare flop by name
if {[info exists ::env(SPARES_FAULT_INSTANCE)]} {
  set name $::env(SPARES_FAULT_INSTANCE)
} else {
  set flops [lsort -dictionary [lmap inst [$block getInsts] { expr {[string match spare_*_flop [$inst getName]] ? [$inst getName] : [continue]} }]]
  if {![llength $flops]} { error "no spare flop in the layout" }
  set name [lindex $flops 0]
}
set inst [$block findInst $name]
if {$inst eq "NULL"} { error "no instance $name" }

# the bus column from the block's properties, or from the fence of its north stages in a layout read back from DEF
set property [odb::dbDoubleProperty_find $block bus_left]
set region [$block findRegion bus_north]
if {$property ne "NULL"} {
  set bus_left [expr {round([$property getValue] * $dbu)}]
  set bus_right [expr {round([[odb::dbDoubleProperty_find $block bus_right] getValue] * $dbu)}]
} elseif {$region ne "NULL"} {
  set box [lindex [$region getBoundaries] 0]
  set bus_left [$box xMin]
  set bus_right [$box xMax]
} else {
  error "no bus_left property and no bus_north fence"
}

# the row across the middle of the bus column nearest the cell, on a site of it; overlaps are left as they are
set width [[$inst getMaster] getWidth]
set middle [expr {($bus_left + $bus_right - $width) / 2}]
lassign [$inst getLocation] x y
set best ""
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$middle < $row_x || $middle + $width > $row_x + [$row getSiteCount] * [$row getSpacing]} continue
  if {$best eq "" || abs($row_y - $y) < abs([lindex [$best getOrigin] 1] - $y)} { set best $row }
}
if {$best eq ""} { error "no row crosses the bus column" }
lassign [$best getOrigin] row_x row_y
set step [$best getSpacing]
set new_x [expr {$row_x + ($middle - $row_x) / $step * $step}]
$inst setOrient [$best getOrient]
$inst setLocation $new_x $row_y
puts [format "moved %s from %.2f %.2f to %.2f %.2f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
  [expr {double($new_x) / $dbu}] [expr {double($row_y) / $dbu}]]

write_db $::env(SPARES_FAULT_DB)
