source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Pins of an instance that the clock network reaches.
proc clock_iterms { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [get_pins -quiet [get_full_name [sta::find_instance [$inst getName]]]/[[$iterm getMTerm] getName]]
    if { $pin != "" && [llength [get_property $pin clocks]] } {
      lappend found $iterm
    }
  }
  return $found
}

# SRAM CLOCK PINS
# The tree builder would put the SRAM clock pins on a macro tree of their
# own, clocked well ahead of the flops. They come off the clock nets here
# and are hung on the register tree once it is built.
set detached {}
foreach inst [concat [kiensa_insts_of fakeram7_64x256] [kiensa_insts_of fakeregfile_64x64]] {
  foreach iterm [clock_iterms $inst] {
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# The forwarded clock buffer rides on the egress leaf branch, so it comes
# off the root as well and goes back on once the egress flops have leaves.
set clock_out_net [[$block findBTerm clk_core_out] getNet]
set clock_out_buffer [[$clock_out_net getFirstOutput] getInst]
set clock_out_input {}
foreach iterm [$clock_out_buffer getITerms] {
  if { [$iterm isInputSignal] } {
    set clock_out_input $iterm
  }
}
$clock_out_buffer setDoNotTouch 0
$clock_out_input disconnect
utl::info FLW 940 "Detached [llength $detached] SRAM clock pins and [$clock_out_buffer getName]."

# TREE
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list $::env(CTS_BUF_LIST)
set_propagated_clock [all_clocks]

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

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the leaf whose sinks lie nearest to it.
array unset leaves_of
foreach pair $detached {
  lassign $pair iterm root
  set key [$root getName]
  if { ![info exists leaves_of($key)] } {
    set leaves_of($key) [leaf_nets_below $root]
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set leaf [nearest_leaf $leaves_of($key) $x $y]
  if { $leaf == "NULL" } {
    set leaf $root
  }
  $iterm connect $leaf
}

# FORWARDED CLOCK ON THE EGRESS BRANCH
# The egress flops launch the eg* and occ* outputs. clk_core_out joins the
# leaf that clocks most of them.
set egress_ports [get_ports {eg0_req_ready eg0_rsp_* eg1_req_ready eg1_rsp_* occ_*}]
set egress_flops {}
foreach pin [get_fanin -to $egress_ports -startpoints_only -flat] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if { $inst != "NULL" && [$inst findITerm CLK] != "NULL" } {
    lappend egress_flops $inst
  }
}
set egress_flops [lsort -unique $egress_flops]
array unset flops_on
foreach inst $egress_flops {
  incr flops_on([[[$inst findITerm CLK] getNet] getName])
}
set egress_leaf ""
set most 0
foreach {name count} [array get flops_on] {
  if { $count > $most } {
    set egress_leaf $name
    set most $count
  }
}
$clock_out_input connect [$block findNet $egress_leaf]
$clock_out_buffer setDoNotTouch 1

detailed_placement
estimate_parasitics -placement

# REPORT
# Insertion delay counts from the PLL output, where clk_core is defined, and
# the slowest arrival of every pin is taken, which is the slow corner's.
proc clock_arrival_ps { pin } {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if { $path == "NULL" } {
    return {}
  }
  return [expr { [$path arrival] * 1e12 }]
}

proc spread { values } {
  set values [lsearch -all -inline -not -exact $values {}]
  if { ![llength $values] } {
    return {0 0 0}
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [lindex $values 0] [expr { $sum / [llength $values] }] [lindex $values end]]
}

set core_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  lappend core_arrivals [clock_arrival_ps $pin]
}
# Timer pins are taken from the timer's own objects, since escaped bus
# names do not survive a round trip through instance names.
set egress_arrivals {}
foreach start [get_fanin -to $egress_ports -startpoints_only -flat] {
  foreach pin [get_pins -of_objects [$start instance]] {
    if { [get_property $pin lib_pin_name] == "CLK" } {
      lappend egress_arrivals [clock_arrival_ps $pin]
    }
  }
}
set sram_arrivals {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $macro] {
    if { [get_property $pin lib_pin_name] in {clk wclk rclk} } {
      lappend sram_arrivals [clock_arrival_ps $pin]
    }
  }
}
set port_arrival {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_clk_out*]] {
  if { [get_property $pin lib_pin_name] in {A Y} && $port_arrival == {} } {
    set port_arrival [clock_arrival_ps $pin]
  }
}

set report [open $::env(REPORTS_DIR)/4_trial_cts.rpt w]
puts $report "Trial clock tree, arrivals from the PLL output at the slow corner (ps)"
puts $report [format "%-28s %6s %8s %8s %8s" group pins min mean max]
foreach {label values} [list "clk_core registers" $core_arrivals \
    "egress port flops" $egress_arrivals "SRAM clock pins" $sram_arrivals] {
  lassign [spread $values] low mean high
  puts $report [format "%-28s %6d %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high]
}
lassign [spread $egress_arrivals] low mean high
if { $port_arrival == {} } {
  puts $report "clk_core_out: no clock arrival found at its buffer"
} else {
  puts $report [format "clk_core_out buffer %.1f ps, %.1f ps from the egress flops' mean (%.1f to %.1f)" \
    $port_arrival [expr { $port_arrival - $mean }] [expr { $port_arrival - $high }] \
    [expr { $port_arrival - $low }]]
}
puts $report "clk_core_out joins $egress_leaf, which clocks $most of [llength $egress_flops] egress flops"
close $report
report_clock_latency -clocks [all_clocks] > $::env(REPORTS_DIR)/4_trial_latency.rpt
report_clock_skew -setup > $::env(REPORTS_DIR)/4_trial_skew.rpt

orfs_write_db $::env(RESULTS_DIR)/4_trial.odb
