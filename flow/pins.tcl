set from_db 2_macros.odb
source flow/load.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set channel $::env(MACRO_CHANNEL)

# stretch of a side edge that no memory covers
proc open_edge {side} {
  global block dbu core_left core_right channel die_height
  set bottom 0.0
  set top $die_height
  set middle [expr {$die_height / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$side eq "west" && [$box xMin] > $core_left} continue
    if {$side eq "east" && [$box xMax] < $core_right} continue
    set low [expr {double([$box yMin]) / $dbu}]
    set high [expr {double([$box yMax]) / $dbu}]
    if {$low > $middle} {
      set top [expr {min($top, $low - $channel)}]
    } else {
      set bottom [expr {max($bottom, $high + $channel)}]
    }
  }
  list $bottom $top
}

# one pin a step down the edge from the top, or from a given height
proc stack_pins {side names top pitch} {
  global die_width
  set x [expr {$side eq "west" ? 0.0 : $die_width}]
  set y $top
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x [expr {round($y / 0.42) * 0.42}]] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  return $y
}

proc bits {name width {from 0}} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= $from} {incr bit -1} { lappend names "$name\[$bit\]" }
  return $names
}

proc lane_pins {lane} {
  concat lane${lane}_rst_n [bits lane${lane}_data 12 6] lane${lane}_clk lane${lane}_frame [lrange [bits lane${lane}_data 6] 0 end]
}

# west edge: dither code under the replica memory, lanes around core_clk at the middle, test pins below
set pitch 3.78
lassign [open_edge west] west_bottom west_top
set middle [expr {$die_height / 2}]
stack_pins west [bits dither_code 8] $west_top $pitch
set lane_group [expr {15 * $pitch + 30.0}]
stack_pins west [lane_pins 0] [expr {$middle + 2 * $lane_group}] $pitch
stack_pins west [lane_pins 1] [expr {$middle + $lane_group}] $pitch
stack_pins west {core_clk core_rst_n} [expr {$middle + $pitch / 2}] $pitch
stack_pins west [lane_pins 2] [expr {$middle - 30.0}] $pitch
set y [stack_pins west [lane_pins 3] [expr {$middle - 30.0 - $lane_group}] $pitch]
stack_pins west [concat scan_en test_mode [bits scan_in 8]] [expr {$y - 30.0}] $pitch

# east edge: sample stream at the middle, ring below it, scan outputs last
lassign [open_edge east] east_bottom east_top
set samples [concat [bits sample_data 48] sample_valid]
set ring [concat ring_clk ring_rst_n [bits ring_in_data 8] ring_in_valid [bits ring_out_data 8] ring_out_valid]
set east_pitch [expr {min($pitch, ($east_top - $east_bottom - 60.0) / ([llength $samples] + [llength $ring] + 8))}]
set y [stack_pins east $samples [expr {$middle + [llength $samples] * $east_pitch / 2}] $east_pitch]
set y [stack_pins east $ring [expr {$y - 20.0}] $east_pitch]
stack_pins east [bits scan_out 8] [expr {$y - 20.0}] $east_pitch

# bus pins across the middle of the bus column, bit for bit above each other
# alternate bits go to Metal2 and Metal4, so that 144 pins fit in 70 um
set bus_left [[odb::dbDoubleProperty_find $block bus_left] getValue]
set bus_right [[odb::dbDoubleProperty_find $block bus_right] getValue]
set start [expr {round((($bus_left + $bus_right) / 2 - 72 * 0.48) / 0.96) * 0.96}]
for {set bit 0} {$bit < 144} {incr bit} {
  set x [expr {$start + $bit * 0.48}]
  set layer [expr {$bit % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name "bus_in\[$bit\]" -layer $layer -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "bus_out\[$bit\]" -layer $layer -location [list $x 0.0] -force_to_die_boundary
}

write_db $build/3_pins.odb
