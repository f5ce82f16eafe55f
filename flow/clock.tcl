set block [ord::get_db_block]

$::kiensa_pll_clock_out setSigType CLOCK

proc clock_buffer_driving { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  if { ![string match clkbuf_* [$inst getName]] } {
    return NULL
  }
  return $inst
}

# Leaf nets of the tree below a root net, each with the mean place of its
# sinks. A net with register or gate pins on it counts as a leaf.
proc leaf_nets_below { root } {
  set leaves {}
  set frontier [list $root]
  while { [llength $frontier] } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if { [string match "clkbuf*" [$inst getName]] && $output != "NULL" } {
        lappend frontier [$output getNet]
        continue
      }
      incr sinks
      set box [$inst getBBox]
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { $sinks && $net != $root } {
      lappend leaves [list $net [expr { $sum_x / $sinks }] [expr { $sum_y / $sinks }]]
    }
  }
  return $leaves
}

proc nearest_leaf { leaves x y } {
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# SRAM CLOCK POINTS
# The core clock's SRAM pins stay off the builder's trees. Each ring pair
# and each FIFO bank (one register file, whose read clock pin alone takes
# 25 fF) get a clock point, a buffer at the middle of their clock pins. It
# is fed from the input net of the nearest tap, which is a tap buffer and a
# local tree ahead of the registers, and clock_sram.tcl then moves it to
# the net that gives it about 60 ps of lead over its launch registers. The FIFO write clocks (rx_clk) hang on buffers of their own
# beside the nearest leaf of that tree.
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set groups [dict create]
set rx_pins {}
foreach pair $::kiensa_detached {
  lassign $pair iterm root
  if { $root ne $core_net } {
    lappend rx_pins $pair
    continue
  }
  set name [[$iterm getInst] getName]
  if { [regexp {g_ring\\?\[(\d)\\?\]} $name -> ring] } {
    dict lappend groups ring_pair[expr { $ring / 2 }] $iterm
  } elseif { [regexp {u_bank\\?\[(\d)\\?\]} $name -> bank] } {
    dict lappend groups fifo_bank$bank $iterm
  }
}
if { [dict size $groups] != 13 } {
  utl::error FLW 948 "Expected four ring pairs and nine FIFO banks on clk_core, found [dict keys $groups]."
}

proc nearest_tap { x y } {
  set best {}
  set best_distance 0
  foreach tap $::kiensa_taps {
    lassign $tap index tap_net input tap_x tap_y
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $input
      set best_distance $distance
    }
  }
  return $best
}

dict for {group iterms} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { $sum_x / [llength $iterms] }]
  set y [expr { $sum_y / [llength $iterms] }]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$group]
  set net [odb::dbNet_create $block clknet_sram_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [nearest_tap [kiensa_um $x] [kiensa_um $y]]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [top_legal [kiensa_um $x] [kiensa_um $y]] x y
  $buffer setLocation [kiensa_dbu $x] [kiensa_dbu $y]
  $buffer setPlacementStatus PLACED
}

array unset leaves_of
set index 0
foreach pair $rx_pins {
  lassign $pair iterm root
  set key [$root getName]
  if { ![info exists leaves_of($key)] } {
    set leaves_of($key) [leaf_nets_below $root]
  }
  lassign [$iterm getAvgXY] found x y
  set leaf [nearest_leaf $leaves_of($key) $x $y]
  set feed $root
  if { $leaf != "NULL" } {
    set leaf_buffer [clock_buffer_driving $leaf]
    set feed [expr { $leaf_buffer == "NULL" ? $leaf : [[$leaf_buffer findITerm A] getNet] }]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
utl::info FLW 947 "[dict size $groups] SRAM clock points on clk_core and $index write clock buffers on rx_clk."

# FORWARDED CLOCK ON THE EGRESS TREE
# clk_core_out joins the net ahead of the egress tree's leaf buffer nearest
# the clock-out buffer, so that it stands in for that leaf buffer and the
# port sees about the arrival of the free egress flops. The tree session
# moves it within the egress tree once the tree is timed (clock_out.tcl).
set out_box [$::kiensa_clock_out_buffer getBBox]
set egress_leaf_buffer NULL
set nearest 0
set egress_leaves [leaf_nets_below $::kiensa_egress_root]
foreach leaf $egress_leaves {
  set leaf_buffer [clock_buffer_driving [lindex $leaf 0]]
  if { $leaf_buffer eq "NULL" } {
    continue
  }
  set box [$leaf_buffer getBBox]
  set distance [expr { abs([$box xMin] - [$out_box xMin]) + abs([$box yMin] - [$out_box yMin]) }]
  if { $egress_leaf_buffer == "NULL" || $distance < $nearest } {
    set egress_leaf_buffer $leaf_buffer
    set nearest $distance
  }
}
if { $egress_leaf_buffer == "NULL" } {
  utl::error FLW 945 "The egress tree below [$::kiensa_egress_root getName] has no leaf buffer."
}
set egress_parent [[$egress_leaf_buffer findITerm A] getNet]
$::kiensa_clock_out_input connect $egress_parent
$::kiensa_clock_out_buffer setDoNotTouch 1
utl::info FLW 942 "clk_core_out joins [$egress_parent getName] beside [$egress_leaf_buffer getName],\
  [format %.1f [kiensa_um $nearest]] um away ([llength $egress_leaves] leaves on the egress tree)."
