# held wires and Via1 cuts in bins of 10 um
# A held wire over a new cell's pin leaves the router no access to it. Metal2 is read unless the caller names more
# layers.
if {![info exists held_layers]} { set held_layers Metal2 }
set bin [expr {10 * $dbu}]
set obstacles {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {[[$via getBottomLayer] getName] ne "Metal1"} continue
    } elseif {[[$shape getTechLayer] getName] ni $held_layers} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set x [expr {[$shape xMin] / $bin}]} {$x <= [$shape xMax] / $bin} {incr x} {
      for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin} {incr y} {
        dict lappend obstacles $x,$y $box
      }
    }
  }
}

# new cells whose pins lie under a held wire, with a spacing's margin
set margin [expr {int(0.2 * $dbu)}]
proc blocked_cells {cells} {
  global obstacles bin margin
  set blocked {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      set x0 [expr {[$box xMin] - $margin}]
      set y0 [expr {[$box yMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      set hit 0
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin && !$hit} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin && !$hit} {incr y} {
          if {![dict exists $obstacles $x,$y]} continue
          foreach obstacle [dict get $obstacles $x,$y] {
            lassign $obstacle a b c d
            if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} { set hit 1; break }
          }
        }
      }
      if {$hit} { lappend blocked $inst; break }
    }
  }
  return $blocked
}
