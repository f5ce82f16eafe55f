# CORE CLOCK TOP LEVEL
# clk_core runs from the test mux beside the PLL through a buffered trunk to
# the root of a binary tree of equal branches, four levels down to 16 taps
# at the centres of the register regions. Each tap buffer drives the
# free-running registers of its region through a local tree. A clock gate
# hangs on the branch net that feeds its tap buffer, so that on a gated
# register's path the gate takes the tap buffer's place.
set block [ord::get_db_block]
set core_mux [$block findInst u_clkrst.u_mux_core.u_mux]
set core_net [[$core_mux findITerm Y] getNet]
set pll_pin [[$block findInst u_clkrst.u_pll] findITerm clk_out]
set top_levels 4

proc top_center { inst } {
  set box [$inst getBBox]
  return [list [kiensa_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [kiensa_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# EGRESS PORT FLOPS
# Free-running registers that launch the egress and occupancy outputs or
# capture the egress inputs. They leave the regions and get a local tree
# of their own (below), so that they arrive together and the forwarded
# clock can be taken from that tree. The skid heads keep their gates, and
# the core reset synchronizer, which also launches the ready outputs, gets
# its own clock point later.
set egress_outputs [get_ports {eg0_* eg1_* occ_*} -filter "direction == output"]
set egress_inputs [get_ports {eg0_* eg1_*} -filter "direction == input"]
set egress_flops [dict create]
foreach pin [concat [get_fanin -to $egress_outputs -startpoints_only -flat] \
               [get_fanout -from $egress_inputs -endpoints_only -flat]] {
  if { [$pin is_top_level_port] } {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { $inst ne "NULL" && [$inst getName] ne "u_clkrst.u_rst_core.u_stage2" } {
    dict set egress_flops [$inst getName] 1
  }
}

# SINKS
# A point is {x y kind object}: a register clock pin of clk_core, or a
# register behind a gate, which stands for its gate. Free egress port flops
# are kept apart.
set points {}
set egress_points {}
set gates {}
foreach iterm [$core_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$sink isInputSignal] } {
        lappend points [list {*}[top_center [$sink getInst]] gated $inst]
      }
    }
    continue
  }
  if { [dict exists $egress_flops [$inst getName]] } {
    lappend egress_points [list {*}[top_center $inst] egress $iterm]
    continue
  }
  lappend points [list {*}[top_center $inst] free $iterm]
}
if { [llength $gates] != 36 } {
  utl::error FLW 1010 "Expected 36 clock gates on [$core_net getName], found [llength $gates]."
}

# A port flop placed far from the others stays in its region, since one
# long branch would make the egress tree late as a whole.
set egress_reach_um 100.0
set egress_xs [lsort -real [lmap point $egress_points { lindex $point 0 }]]
set egress_ys [lsort -real [lmap point $egress_points { lindex $point 1 }]]
set median_x [lindex $egress_xs [expr { [llength $egress_xs] / 2 }]]
set median_y [lindex $egress_ys [expr { [llength $egress_ys] / 2 }]]
set near {}
foreach point $egress_points {
  lassign $point x y kind object
  if { abs($x - $median_x) + abs($y - $median_y) > $egress_reach_um } {
    lappend points [list $x $y free $object]
  } else {
    lappend near $point
  }
}
set egress_points $near
if { [llength $egress_points] < 50 } {
  utl::error FLW 1018 "Found only [llength $egress_points] free-running egress port flops."
}
utl::info FLW 1011 "[expr { [llength $points] + [llength $egress_points] }] registers of clk_core,\
  [llength $gates] clock gates and [llength $egress_points] free egress port flops among them."

# REGIONS
# The registers fall into 16 regions by k-means from a start of a median
# bisection. The ring macros part the channels from each other and from
# the west block, so a region found so keeps to one side of them, where a
# median cut would run through a channel and give its tap a tree across
# the macros.
proc top_mean { points } {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  return [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

proc top_wider_axis { points } {
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set low [expr { [llength $points] / 10 }]
  set high [expr { [llength $points] - 1 - $low }]
  return [expr { [lindex $xs $high] - [lindex $xs $low] >= [lindex $ys $high] - [lindex $ys $low] ? 0 : 1 }]
}

proc top_bisect { points depth } {
  if { $depth == 0 } {
    return [list [top_mean $points]]
  }
  set sorted [lsort -real -index [top_wider_axis $points] $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [top_bisect [lrange $sorted 0 [expr { $half - 1 }]] [expr { $depth - 1 }]] \
    [top_bisect [lrange $sorted $half end] [expr { $depth - 1 }]]]
}

# Each round assigns the registers nearest first, up to 1.15 times the
# mean region size, so that the local trees come out about as deep.
set centres [top_bisect $points $top_levels]
set capacity [expr { int(1.15 * [llength $points] / [llength $centres]) }]
for { set round 0 } { $round < 8 } { incr round } {
  set choices {}
  set index 0
  foreach point $points {
    lassign $point x y
    set region 0
    foreach centre $centres {
      lassign $centre cx cy
      lappend choices [list [expr { abs($x - $cx) + abs($y - $cy) }] $index $region]
      incr region
    }
    incr index
  }
  set owner [lrepeat [llength $points] -1]
  set counts [lrepeat [llength $centres] 0]
  foreach choice [lsort -real -index 0 $choices] {
    lassign $choice distance index region
    if { [lindex $owner $index] >= 0 || [lindex $counts $region] >= $capacity } {
      continue
    }
    lset owner $index $region
    lset counts $region [expr { [lindex $counts $region] + 1 }]
  }
  set members [lrepeat [llength $centres] {}]
  foreach point $points region $owner {
    lset members $region [concat [lindex $members $region] [list $point]]
  }
  set moved 0.0
  set next {}
  foreach centre $centres group $members {
    set mean [top_mean $group]
    set moved [expr { max($moved, abs([lindex $mean 0] - [lindex $centre 0]) + abs([lindex $mean 1] - [lindex $centre 1])) }]
    lappend next $mean
  }
  set centres $next
  if { $moved < 0.5 } {
    break
  }
}

# BRANCH TREE
# The regions pair up by halving the list of region centres along the axis
# that leaves the two halves the more compact, down to single regions. A
# node stands midway between its two children, so both branches out of it
# have the same length.
proc top_span { regions } {
  set xs [lmap region $regions { lindex $region 0 }]
  set ys [lmap region $regions { lindex $region 1 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

proc top_pair { regions } {
  if { [llength $regions] == 1 } {
    lassign [lindex $regions 0] x y group
    return [list $x $y {} $group]
  }
  set half [expr { [llength $regions] / 2 }]
  set best {}
  foreach axis {0 1} {
    set sorted [lsort -real -index $axis $regions]
    set first [lrange $sorted 0 [expr { $half - 1 }]]
    set second [lrange $sorted $half end]
    set span [expr { [top_span $first] + [top_span $second] }]
    if { $best eq "" || $span < [lindex $best 0] } {
      set best [list $span $first $second]
    }
  }
  set first [top_pair [lindex $best 1]]
  set second [top_pair [lindex $best 2]]
  set x [expr { ([lindex $first 0] + [lindex $second 0]) / 2.0 }]
  set y [expr { ([lindex $first 1] + [lindex $second 1]) / 2.0 }]
  return [list $x $y [list $first $second] {}]
}

set regions {}
foreach centre $centres group $members {
  if { [llength $group] } {
    lappend regions [list {*}[top_mean $group] $group]
  }
}
if { [llength $regions] != 16 } {
  utl::error FLW 1014 "Only [llength $regions] of 16 clock regions hold registers."
}
set tree [top_pair $regions]

# LEGAL POINTS
# A branch point that falls on a macro or its halo moves out over the
# nearest edge, and every point stays inside the core.
set blocked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [expr { [string match kiensa_pll [[$inst getMaster] getName]] ? 5.0 : 2.5 }]
    lappend blocked [list [expr { [kiensa_um [$box xMin]] - $halo }] [expr { [kiensa_um [$box yMin]] - $halo }] \
      [expr { [kiensa_um [$box xMax]] + $halo }] [expr { [kiensa_um [$box yMax]] + $halo }]]
  }
}
set core [$block getCoreArea]
set core_box [list [expr { [kiensa_um [$core xMin]] + 2.0 }] [expr { [kiensa_um [$core yMin]] + 2.0 }] \
  [expr { [kiensa_um [$core xMax]] - 2.0 }] [expr { [kiensa_um [$core yMax]] - 2.0 }]]

proc top_free { x y } {
  lassign $::core_box x0 y0 x1 y1
  if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
    return 0
  }
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
      return 0
    }
  }
  return 1
}

# The nearest free point along the two axes, in steps of 0.5 um
proc top_legal { x y } {
  lassign $::core_box x0 y0 x1 y1
  set x [expr { min(max($x, $x0), $x1) }]
  set y [expr { min(max($y, $y0), $y1) }]
  for { set step 0.0 } { $step < 200.0 } { set step [expr { $step + 0.5 }] } {
    foreach {dx dy} [list $step 0 -$step 0 0 $step 0 -$step] {
      if { [top_free [expr { $x + $dx }] [expr { $y + $dy }]] } {
        return [list [expr { $x + $dx }] [expr { $y + $dy }]]
      }
    }
  }
  utl::error FLW 1013 "No free place for a clock buffer near $x $y um."
}

# BUFFERS AND NETS
proc top_buffer { master name input x y } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create [ord::get_db_block] [string map {clkbuf_ clknet_} $name]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [top_legal $x $y] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr { [kiensa_dbu $x] - $width / 2 }] [expr { [kiensa_dbu $y] - $height / 2 }]
  $inst setPlacementStatus PLACED
  lappend ::kiensa_top_buffers $inst
  return $output
}

set ::kiensa_top_buffers {}
set ::kiensa_taps {}
set trunk_master BUFx16f_ASAP7_75t_SL
set branch_master BUFx24_ASAP7_75t_SL
set tap_master BUFx16f_ASAP7_75t_SL

# Sinks leave the mux net first, so that it drives the trunk alone.
foreach point [concat $points $egress_points] {
  if { [lindex $point 2] in {free egress} } {
    [lindex $point 3] disconnect
  }
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}

# TEST MUX BESIDE THE PLL
# The mux and its select inverter stand just north of the PLL halo, at the
# clk_out pin, so that the PLL output wire is a few microns long.
lassign [$pll_pin getAvgXY] found pin_x pin_y
set mux_x [kiensa_um $pin_x]
set mux_y [expr { [lindex [top_legal [kiensa_um $pin_x] [kiensa_um $pin_y]] 1] + 1.0 }]
foreach inst [list $core_mux [$block findInst u_clkrst.u_mux_core.u_inv]] {
  $inst setLocation [kiensa_dbu $mux_x] [kiensa_dbu $mux_y]
  $inst setPlacementStatus PLACED
  lappend ::kiensa_top_buffers $inst
}

# TRUNK
# A buffer beside the mux takes the trunk's first segment, because the
# AO22x2 mux is a weak driver, then north to the root's row and east, with
# a repeater at least every trunk_step_um of wire.
set trunk_step_um 130.0
lassign $tree root_x root_y
set net [top_buffer $trunk_master clkbuf_top_trunk_0 $core_net $mux_x [expr { $mux_y + 1.5 }]]
set trunk_length [expr { abs($root_y - $mux_y) + abs($root_x - $mux_x) }]
set repeaters [expr { int(ceil($trunk_length / $trunk_step_um)) - 1 }]
for { set index 1 } { $index <= $repeaters } { incr index } {
  set along [expr { $trunk_length * $index / ($repeaters + 1) }]
  set rise [expr { abs($root_y - $mux_y) }]
  if { $along <= $rise } {
    set x $mux_x
    set y [expr { $mux_y + ($root_y > $mux_y ? $along : -$along) }]
  } else {
    set x [expr { $mux_x + ($root_x > $mux_x ? 1 : -1) * ($along - $rise) }]
    set y $root_y
  }
  set net [top_buffer $trunk_master clkbuf_top_trunk_$index $net $x $y]
}

# BRANCH LEVELS
# Buffers stand at every other level of the binary tree, so each drives an
# H of wire to four nodes two levels down, which costs less than two
# buffer stages. A node just above the taps whose children lie more than
# top_reach_um away gets a buffer too, since an H that wide takes longer
# in its wire than the stage saves. Buffers are named by level and path (clkbuf_top_2_01 is
# the second child's first child), and each tap's root net by its tap
# (tap5_clk_core), so that the builder's nets below a tap keep the clock's
# name at their end.
proc top_build { node input level path } {
  lassign $node x y children points
  if { $level == $::top_levels } {
    set index [llength $::kiensa_taps]
    set tap_net [top_buffer $::tap_master clkbuf_tap_$index $input $x $y]
    $tap_net rename tap${index}_clk_core
    lappend ::kiensa_taps [list $index $tap_net $input $x $y $points]
    return
  }
  set output $input
  set reach [expr { abs([lindex $children 0 0] - $x) + abs([lindex $children 0 1] - $y) }]
  if { $level % 2 == 0 || ($level == $::top_levels - 1 && $reach > $::top_reach_um) } {
    set output [top_buffer $::branch_master clkbuf_top_${level}_$path $input $x $y]
  }
  puts [format "node %d%s at %.1f %.1f um, children %.1f um away%s" $level $path $x $y $reach \
    [expr { $output eq $input ? "" : ", buffered" }]]
  set child 0
  foreach node $children {
    top_build $node $output [expr { $level + 1 }] $path$child
    incr child
  }
}
set top_reach_um 30.0
top_build $tree $net 0 {}

# TAP SINKS
# Free registers join their tap's root net. A gate joins the branch net
# into the tap that holds most of its registers.
set ::kiensa_gate_taps {}
set ::kiensa_tap_summary {}
set gate_votes [dict create]
foreach tap $::kiensa_taps {
  lassign $tap index tap_net input x y tap_points
  set free 0
  set votes [dict create]
  foreach point $tap_points {
    lassign $point px py kind object
    if { $kind eq "free" } {
      $object connect $tap_net
      incr free
    } else {
      dict incr votes [$object getName]
    }
  }
  lappend ::kiensa_tap_summary [list $index $x $y $free [llength $tap_points]]
  dict for {name count} $votes {
    dict lappend gate_votes $name [list $count $index]
  }
}
set gates_on [dict create]
foreach gate $gates {
  set best [lindex [lsort -integer -decreasing -index 0 [dict get $gate_votes [$gate getName]]] 0 1]
  lassign [lindex $::kiensa_taps $best] index tap_net input
  dict lappend gates_on [$input getName] $gate
  lappend ::kiensa_gate_taps [list $gate $best]
}

# GATE FEEDS
# Where two or more gates share a branch net, they hang on a feed buffer at
# their middle instead. On the repaired RTL's placement clknet_top_2_10
# carried 8 ring gates, 2 SRAM points, 2 taps and a level-3 buffer across
# the ring block, and on the tree's own global route the taps at the far
# end of such nets arrived 200 ps after the others. A fed gate is a stage
# later than the taps beside it, which the balance makes up.
set feeds 0
dict for {name members} $gates_on {
  set feed [$block findNet $name]
  if { [llength $members] > 1 } {
    lassign [top_mean [lmap gate $members { top_center $gate }]] x y
    set feed [top_buffer $tap_master clkbuf_top_gates_$feeds $feed $x $y]
    incr feeds
  }
  foreach gate $members {
    [$gate findITerm CLK] connect $feed
  }
}

# EGRESS TAP
# A tap buffer at the middle of the free egress port flops, on the branch
# net that feeds the nearest tap, like a gate. Below it the flops fall into
# leaves of at most egress_leaf_size by median cuts, each with a leaf
# buffer at its middle, so that the tap drives the leaf buffers directly.
# The tree builder made the 116 flops of the repaired RTL a tree four
# levels deep, two more than below a tap, and its latest leaf would have
# set the balance target for the whole tree.
proc egress_split { points size } {
  if { [llength $points] <= $size } {
    return [list $points]
  }
  set sorted [lsort -real -index [top_wider_axis $points] $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [egress_split [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [egress_split [lrange $sorted $half end] $size]]
}

lassign [top_mean $egress_points] egress_x egress_y
set nearest {}
foreach tap $::kiensa_taps {
  lassign $tap index tap_net input x y
  set distance [expr { abs($x - $egress_x) + abs($y - $egress_y) }]
  if { $nearest eq "" || $distance < [lindex $nearest 0] } {
    set nearest [list $distance $input $index]
  }
}
set egress_net [top_buffer $tap_master clkbuf_tap_egress [lindex $nearest 1] $egress_x $egress_y]
$egress_net rename egress_clk_core
set ::kiensa_egress_root $egress_net
set egress_leaf_size 30
set egress_leaves 0
foreach group [egress_split $egress_points $egress_leaf_size] {
  lassign [top_mean $group] x y
  set leaf_net [top_buffer $tap_master clkbuf_leaf_${egress_leaves}_egress_clk_core $egress_net $x $y]
  foreach point $group {
    [lindex $point 3] connect $leaf_net
  }
  incr egress_leaves
}
puts [format "egress tap at %6.1f %6.1f um: %4d free egress port flops on %d leaves, fed beside tap %d" \
  $egress_x $egress_y [llength $egress_points] $egress_leaves [lindex $nearest 2]]

foreach line $::kiensa_tap_summary {
  lassign $line index x y free total
  puts [format "tap %2d at %6.1f %6.1f um: %4d free and %4d gated registers" \
    $index $x $y $free [expr { $total - $free }]]
}
utl::info FLW 1012 [format "clk_core top level: %d trunk buffers over %.0f um, %d branch buffers, %d gate feeds, %d taps and the egress tap." \
  [expr { $repeaters + 1 }] $trunk_length \
  [expr { [llength $::kiensa_top_buffers] - 4 - $repeaters - $feeds - $egress_leaves - [llength $::kiensa_taps] }] \
  $feeds [llength $::kiensa_taps]]
