# legal places for changed cells alone, in a layout that is otherwise kept

# fill cells that reach within window (database units) of a changed cell are taken out; returns their count
proc remove_fill_near {changed window} {
  set boxes [lmap inst $changed {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] [expr {[$box xMax] + $window}] \
      [expr {[$box yMax] + $window}]
  }]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# every placed cell but the changed ones is locked; returns them, to be set PLACED again after legalization
proc lock_others {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

# every cell's place, to find at the end what moved
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] { dict set places [$inst getName] [$inst getLocation] }
  return $places
}

# fails if a cell of the start but fill has left its place; the log's lines begin with prefix
proc check_unmoved {before prefix} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation] && ![[$inst getMaster] isFiller]} {
      puts "$prefix: moved $name"
      incr moved
    }
  }
  if {$moved} { error "$moved kept cells moved" }
}

# the band of each lane's capture wire, the bounding box of its shapes, in database units
proc lane_bands {} {
  set bands {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^lane\d_capture_wire} [$net getName]] || [$net getWire] eq "NULL"} continue
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      set x0 [expr {min($x0, [$shape xMin])}]; set y0 [expr {min($y0, [$shape yMin])}]
      set x1 [expr {max($x1, [$shape xMax])}]; set y1 [expr {max($y1, [$shape yMax])}]
    }
    lappend bands [list [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]
  }
  return $bands
}
