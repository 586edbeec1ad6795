# reset distribution
# Synthesis buffers a synchronized reset as a chain, 16 buffers deep to the far registers, which took 5.8 ns
# of the cycle in release 1.1. Each reset that reaches more than RESET_TREE_MIN pins loses that chain and gets a tree
# instead: the pins are split in halves across the wider side until eight or fewer remain, a buffer at the centre of
# each group, and so on up to one buffer at the centre of the whole, which the synchronizer drives. The tree is kept
# from the repairs that follow, as a clock tree is, and only the net from the synchronizer to its top is left to them.
proc tree_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {pins size} {
  if {[llength $pins] <= $size} { return [list $pins] }
  set xs [lmap pin $pins { lindex [centre $pin] 0 }]
  set ys [lmap pin $pins { lindex [centre $pin] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [centre $a] $axis] - [lindex [centre $b] $axis]}
  }} $axis] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]]
}

# the root of each reset pin, through the buffers above it
set roots [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
  set net [$pin getNet]
  while {[set driver [driver_of $net]] ne "NULL" && [tree_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "NULL" && [string match *tie* [[$driver getMaster] getName]]} { continue }
  dict set roots [$net getName] $net
}

set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_buffers 0
dict for {root_name root} $roots {

  # every pin below the root, and the buffers between
  set pins {}
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {[tree_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
        set out [[[$iterm getInst] findITerm X] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      } else {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] <= $::env(RESET_TREE_MIN)} { continue }

  # chain out
  set old_nets [lsearch -all -inline -not [lmap buffer $buffers { [$buffer findITerm X] getNet }] NULL]
  foreach buffer $buffers { odb::dbInst_destroy $buffer }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  foreach pin $pins { $pin disconnect }

  # tree in, from the pins up
  set level 0
  set count 0
  set kept {}
  while {1} {
    set groups [split_groups $pins 8]
    set master [[ord::get_db] findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]]
    set inputs {}
    foreach group $groups {
      incr count
      set name reset_tree_${level}_[incr tree_buffers]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $net
      foreach pin $group { $pin connect $net }
      lappend kept $buffer $net
      set xs [lmap pin $group { lindex [centre $pin] 0 }]
      set ys [lmap pin $group { lindex [centre $pin] 1 }]
      $buffer setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
    }
    set pins $inputs
    incr level
    if {[llength $pins] == 1} { break }
  }
  [lindex $pins 0] connect $root

  # top beside the synchronizer, so that the long wires hang on the tree's strongest buffer
  set top [[lindex $pins 0] getInst]
  set source [driver_of $root]
  if {$source ne "NULL"} {
    $top setLocation {*}[centre [lindex [$source getITerms] 0]]
    set source_name [$source getName]
  } else {
    set source_name "a port"
  }
  foreach object $kept { $object setDoNotTouch 1 }
  puts "reset tree on $root_name from $source_name: [llength $buffers] buffers removed, $count placed in $level levels"
}
