# eight chains by place: the flops are cut into eight bands of equal count from north to south,
# and each band is walked from west to east in columns, up one column and down the next
set chains $::env(SCAN_CHAINS)
set column_width 60.0
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set flops [lsort -real -decreasing -index 2 $flops]
set band_size [expr {int(ceil(double([llength $flops]) / $chains))}]

# a chain ends on a core flop, and never on a synchronizer's first stage
proc may_end {inst} {
  if {[string match *stage1* [$inst getName]]} { return 0 }
  set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == CLK"]
  expr {"core_clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]}
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $q getNet
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  $port getNet
}

# the buffers and ties that drove a scan output in the netlist
proc drop_unread {net} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] || [llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { drop_unread $input }
}

set record [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band {}
  foreach flop [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]] {
    lassign $flop inst x y
    set column [expr {int(($x - $core_left) / $column_width)}]
    lappend band [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set order [lmap flop [lsort -integer -index 1 [lsort -real -index 2 $band]] { lindex $flop 0 }]

  set last [llength $order]
  while {![may_end [lindex $order [incr last -1]]]} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # the scan output leaves its tie for the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  if {$tied ne "NULL"} { drop_unread $tied }

  puts $record "chain $chain [llength $order] [lmap inst $order { $inst getName }]"
}
close $record
