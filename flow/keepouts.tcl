set from_db 3_pins.odb
source flow/load.tcl

set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set bus_left [[odb::dbDoubleProperty_find $block bus_left] getValue]
set bus_right [[odb::dbDoubleProperty_find $block bus_right] getValue]

# flops of the passing bus, found from the bus ports
proc bus_flops {ports pin} {
  set flops {}
  foreach port [get_ports $ports] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin && [[[$iterm getInst] getMaster] isSequential]} {
        lappend flops [$iterm getInst]
      }
    }
  }
  return $flops
}

proc fence {name flops box} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops { $group addInst $flop }
}

# bus stages at the two ends of the bus column, nothing else between them
set end_height $::env(BUS_STAGE_HEIGHT)
set north_bottom [expr {$core_top - $end_height}]
set south_top [expr {$core_bottom + $end_height}]
fence bus_north [bus_flops bus_in* D] [list $bus_left $north_bottom $bus_right $core_top]
fence bus_south [bus_flops bus_out* Q] [list $bus_left $core_bottom $bus_right $south_top]
create_blockage -region [list $bus_left $south_top $bus_right $north_bottom]

# a thin half-full strip along every memory's pin edge, for the router's access to its pins
set strip 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {[$inst getOrient] eq "MX"} {
    set edge [expr {double([$box yMax]) / $dbu}]
    create_blockage -region [list $left $edge $right [expr {$edge + $strip}]] -max_density 50
  } else {
    set edge [expr {double([$box yMin]) / $dbu}]
    create_blockage -region [list $left [expr {$edge - $strip}] $right $edge] -max_density 50
  }
}

write_db $build/4_keepouts.odb
