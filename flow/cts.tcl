set from_db 8_detail.odb
source flow/load.tcl

source flow/scenes.tcl

proc location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc port_location {name} {
  global block dbu
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# clock gates at the centroid of what they drive
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  lassign [centroid [loads $net]] x y
  place_inst -name [$inst getName] -location [list $x $y]
}
detailed_placement

# lane capture branches
# Each lane's 13 capture flops hang on two leaves side by side at their centroid (IHP's fanout limit of 8),
# fed from the pin through the cells of CAPTURE_CELLS, the last of which is the leaf. Wire delay changes far
# less between corners than cell delay, so the net into the leaves is given a least length (CAPTURE_WIRE um,
# on CAPTURE_LAYERS) by the router's own hook, and the cells ahead of it stand CAPTURE_SPREAD um east of the
# leaves to leave room for the turns of that wire.
# Inverters are placed by hand, since buffer insertion cannot place them. Their number must be even, so the
# flops keep their edge.
proc signal_iterms {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { set input $iterm } elseif {[$iterm isOutputSignal]} { set output $iterm }
  }
  list $input $output
}

# A net never takes the name of its driver, because the node names of an extracted net would then be
# read back as pins of that instance and the net would lose its parasitics.
proc insert_stage {cell loads location name net_name} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  lassign [signal_iterms $inst] input output
  set upper [[lindex $loads 0] getNet]
  set net [odb::dbNet_create $block $net_name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $input connect $upper
  $output connect $net
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set capture_cells $::env(CAPTURE_CELLS)
if {[llength [lsearch -all $capture_cells *inv*]] % 2} { error "CAPTURE_CELLS holds an odd number of inverters" }
set capture_nets {}
set capture_wire_nets {}
foreach lane {0 1 2 3} {
  set port_net [[$block findBTerm lane${lane}_clk] getNet]
  set flops {}
  foreach iterm [loads $port_net] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[string first "g_lane\[$lane\].u_lane.capture_word" $name] == 0} { lappend flops $iterm }
  }
  if {[llength $flops] != 13} { error "lane $lane has [llength $flops] capture flops on its clock" }
  lassign [port_location lane${lane}_clk] pin_x pin_y
  lassign [centroid $flops] leaf_x leaf_y

  # the flops split by height, the leaves in one spot so that the wire ends ahead of both
  set flops [lmap pair [lsort -real -index 0 [lmap iterm $flops { list [lindex [location $iterm] 1] $iterm }]] { lindex $pair 1 }]
  set branch {}
  foreach group [list [lrange $flops 0 6] [lrange $flops 7 end]] side {0 1} {
    lappend branch [insert_stage [lindex $capture_cells end] $group [list $leaf_x $leaf_y] lane${lane}_capture_leaf$side \
      lane${lane}_capture$side]
  }
  set inputs [lmap leaf $branch { lindex [signal_iterms $leaf] 0 }]
  set step 0
  foreach cell [lreverse [lrange $capture_cells 0 end-1]] {
    incr step
    set stage [insert_stage $cell $inputs [list [expr {$leaf_x + $::env(CAPTURE_SPREAD) + 4.0 * $step}] $pin_y] \
      lane${lane}_capture_delay$step lane${lane}_capture_wire$step]
    lappend branch $stage
    set inputs [list [lindex [signal_iterms $stage] 0]]
  }
  lappend capture_wire_nets [[[lindex [signal_iterms [lindex $branch 0]] 0] getNet] getName]
  foreach stage $branch {
    lappend capture_nets [[lindex [signal_iterms $stage] 1] getNet]
    set_dont_touch [$stage getName]
  }
  foreach net [lrange $capture_nets end-[expr {[llength $branch] - 1}] end] { set_dont_touch [$net getName] }
  dict set capture_heads $lane [[lindex $branch end] getName]
}
global_connect
source $::env(CAPTURE_WIRE_HOOK)
detailed_placement

# memory clocks early by their own balance
# Each memory's clock pin is asked to arrive earlier than the registers by half the difference between the worst
# slack into its inputs and the worst slack of its reads at this placement, up to MEMORY_CLOCK_EARLY_MAX_NS. A read
# leaves about 0.3 ns at 6.25 ns, while the inputs have a nanosecond or more and gain hold from the same advance.
set tree_args {}
if {[info exists ::env(MEMORY_CLOCK_EARLY_MAX_NS)] && $::env(MEMORY_CLOCK_EARLY_MAX_NS) > 0.0} {
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set read [tcl::mathfunc::min {*}[lmap pin [get_pins $name/*_DOUT*] { get_property $pin slack_max }]]
    set inputs [tcl::mathfunc::min {*}[lmap pin [get_pins -filter "direction == input" $name/*] {
      expr {[string match *_CLK [get_name $pin]] ? [continue] : [get_property $pin slack_max]}
    }]]
    set early [expr {min($::env(MEMORY_CLOCK_EARLY_MAX_NS), max(0.0, ($inputs - $read) / 2.0))}]
    set_clock_latency [expr {-$early}] [get_pins -quiet [list $name/A_CLK $name/B_CLK]]
    puts [format "memory clock %s: read %.3f inputs %.3f, %.3f ns early" $name $read $inputs $early]
  }
  set tree_args $::env(CTS_LATENCY_ARGS)
}

# trees for the core clock, the lanes' FIFO branches and the ring clock
# IHP's fanout limit of 8 holds on clock nets too, so a leaf drives at most eight sinks
set_cts_config -skip_nets [lmap net $capture_nets { $net getName }]
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_BUFFERS) {*}$::env(CTS_TOOL_ARGS) \
  {*}$tree_args
report_cts -out_file $build/9_cts.cts.rpt

# The tree builder balances the lane pin net against the FIFO branch and puts buffers ahead of the
# capture branch. These add cell delay, which differs most between corners, so each capture branch
# is taken back to the pin net, and a tree buffer left without loads is removed.
dict for {lane head} $capture_heads {
  set port_net [[$block findBTerm lane${lane}_clk] getNet]
  set head_input [lindex [signal_iterms [$block findInst $head]] 0]
  set tree_net [$head_input getNet]
  if {$tree_net ne $port_net} {
    unset_dont_touch $head
    $head_input disconnect
    $head_input connect $port_net
    set_dont_touch $head
  }
  while {![llength [loads $tree_net]] && $tree_net ne $port_net} {
    set driver [lindex [lmap iterm [$tree_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tree_net
    set tree_net $upper
  }

  # the pin drives eight loads at most, so where the head made more the FIFO branch gets buffers of its own
  set others [lmap iterm [loads $port_net] { expr {[$iterm getInst] eq [$head_input getInst] ? [continue] : [pin_name $iterm]} }]
  if {[llength $others] < 8} continue
  lassign [port_location lane${lane}_clk] pin_x pin_y
  for {set first 0} {$first < [llength $others]} {incr first 8} {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lrange $others $first [expr {$first + 7}]] \
      -location [list [expr {$pin_x + 30.0}] $pin_y] -buffer_name lane${lane}_fifo_head -net_name lane${lane}_fifo
  }
}

# constraints against the built tree
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  read_sdc constraints/tiadc_cal.$mode.sdc
  set_propagated_clock [all_clocks]
}

# repair against the tree
# hold is padded by HOLD_MARGIN everywhere, since the memories' address hold at the slow corner leaves
# no room for the difference between estimated and extracted wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_scene_slacks $build/9_cts.timing.rpt
report_clock_latency -scenes func_slow > $build/9_cts.clocks.rpt
report_clock_latency -scenes func_fast >> $build/9_cts.clocks.rpt

write_db $build/9_cts.odb
write_def $build/9_cts.def
write_verilog $build/9_cts.v
