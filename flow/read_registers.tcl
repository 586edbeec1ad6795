# read registers at their memory's data pins
# A memory read leaves about 0.3 ns at 6.25 ns for wire and setup, so each data output drives its one register
# directly. The buffers and inverter pairs that synthesis put on the net are removed, the net is kept from the
# repairs that follow, and the register is placed beside the pin, outside the halo, in one of two rows because the
# pins are closer than a register is wide.
proc input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set read_registers 0
set read_buffers 0
set memories [lsearch -all -inline -glob [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] RM_IHPSG13_*]
foreach memory [lmap item $memories { lindex $item 1 }] {
  set box [$memory getBBox]
  set index 0
  foreach pin [$memory getITerms] {
    if {![string match *_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} { continue }

    # the chain down to the one register
    set net [$pin getNet]
    set chain {}
    set inverters 0
    set register ""
    while {1} {
      set sinks [input_sinks $net]
      if {[llength $sinks] != 1} { break }
      set sink [lindex $sinks 0]
      set cell [[$sink getInst] getMaster]
      set name [$cell getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $name -> kind]} {
        if {$kind eq "inv"} { incr inverters }
        lappend chain [$sink getInst]
        set net [output_net [$sink getInst]]
        if {$net eq "NULL"} { break }
        continue
      }
      if {[$cell isSequential] && [[$sink getMTerm] getName] eq "D"} { set register $sink }
      break
    }
    if {$register eq "" || $inverters % 2} { continue }

    # register on the pin's net, chain gone, and the net kept from later buffering
    set pin_net [$pin getNet]
    $register disconnect
    $register connect $pin_net
    set nets [lmap cell $chain { output_net $cell }]
    foreach cell $chain {
      odb::dbInst_destroy $cell
      incr read_buffers
    }
    foreach out $nets {
      if {[llength [$out getITerms]] == 0} { odb::dbNet_destroy $out }
    }
    $pin_net setDoNotTouch 1

    # beside the pin, below a memory with its pins at the bottom and above one with them at the top
    lassign [$pin getAvgXY] found x y
    set flop [$register getInst]
    set width [[$flop getMaster] getWidth]
    set row [expr {$index % 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set flop_y [expr {[$box yMin] - $halo_y - ($row + 1) * $row_height}]
    } else {
      set flop_y [expr {[$box yMax] + $halo_y + $row * $row_height}]
    }
    $flop setLocation [expr {$x - $width / 2}] $flop_y
    $flop setPlacementStatus PLACED
    incr index
    incr read_registers
  }
}
puts "read registers placed at their memory pins: $read_registers, buffers removed: $read_buffers"
