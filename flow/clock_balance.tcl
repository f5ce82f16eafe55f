source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(KIENSA_FLOW)/clock_lib.tcl
set block [ord::get_db_block]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the built tree's mean arrival, so the SDC is
# read again with the tree marked as built. With test_mode free, scan_clk
# reaches every register too and its later edge would win each comparison
# below, so test_mode is held at 0 while the clock steps run.
set ::clock_tree_built 1
read_sdc $::env(KIENSA_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

# GLOBAL ROUTE OF THE TREE
# insert_buffer stops on a floating-point exception (in
# dpl::Opendp::pointOffMacro) until the detailed placer has run once in the
# session. The tree's placement is legal, so nothing moves here.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source $::env(KIENSA_FLOW)/clock_layers.tcl
if { ![grt::have_routes] } {
  log_cmd global_route -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock.rpt
  orfs_write_db $::env(RESULTS_DIR)/4_2_cts_route.odb
}
estimate_parasitics -global_routing
set ::kiensa_on_global_route 1
global_route -start_incremental
set balance_report [open $::env(REPORTS_DIR)/4_2_clock_balance.rpt w]

# TAPS AND GATES
# A group is a tap buffer (the egress tap among them) or a clock gate with
# the registers below it. Its head is the pin where delay goes in.
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clkbuf_tap_* $name] } {
    lappend groups [list $name [$inst findITerm A] [kiensa_sinks_below [[$inst findITerm Y] getNet]]]
  } elseif { [string match ICG* [[$inst getMaster] getName]] } {
    lappend groups [list $name [$inst findITerm CLK] [kiensa_sinks_below [[$inst findITerm GCLK] getNet]]]
  }
}
if { [llength $groups] != 53 } {
  utl::error FLW 1020 "Expected 16 taps, the egress tap and 36 clock gates, found [llength $groups] groups."
}

proc group_means { groups } {
  set means {}
  foreach group $groups {
    lappend means [kiensa_mean_arrival [lindex $group 2]]
  }
  return $means
}

# TARGET
# The target is the latest tap's mean arrival. A gate whose registers come
# later than that is left where it is and listed: moved up the top level,
# the lane gate of the trial took its clock 150 ps earlier and its enable
# missed setup by 237 ps at ENA.
set balance_tolerance_ps 6.0
set before [group_means $groups]
set tap_means {}
foreach group $groups mean $before {
  if { [string match clkbuf_tap_* [lindex $group 0]] } {
    lappend tap_means $mean
  }
}
set target [tcl::mathfunc::max {*}$tap_means]
foreach group $groups mean $before {
  if { $mean > $target + $balance_tolerance_ps } {
    puts $balance_report [format "group %s: %.1f ps, later than the latest tap's %.1f ps, left as it is" \
      [lindex $group 0] $mean $target]
  }
}

# TAP BALANCE
# Every group is brought to within balance_tolerance_ps of the target by
# buffers ahead of its head. A round takes a buffer for each whole
# delay_step_ps of the gap, at least one, and later rounds what is left.
# A BUFx4 ahead of a tap or a gate took 22 to 25 ps at SS on the trial, so
# the count rounds down: a group once past the target stays there.
set delay_step_ps 24.0
set delay_master BUFx4_ASAP7_75t_SL
set added 0
for { set round 1 } { $round <= 3 } { incr round } {
  set inserted 0
  foreach group $groups mean [group_means $groups] {
    lassign $group name head
    set gap [expr { $target - $mean }]
    if { $gap <= $balance_tolerance_ps } {
      continue
    }
    set count [expr { max(1, int($gap / $delay_step_ps)) }]
    if { $round > 1 && $gap < $delay_step_ps / 2.0 } {
      continue
    }
    kiensa_delay_ahead $head $delay_master $count clkbuf_balance_${round}_$added
    incr added $count
    incr inserted
  }
  kiensa_estimate 1
  utl::info FLW 1021 "Balance round $round: delay ahead of $inserted groups, $added buffers in all."
  if { !$inserted } {
    break
  }
}
foreach group $groups first $before last [group_means $groups] {
  puts $balance_report [format "group %-40s %5d registers: %6.1f -> %6.1f ps (target %.1f)" \
    [lindex $group 0] [llength [lindex $group 2]] $first $last $target]
}

# LEAF BALANCE
# The groups' means meet, but inside a tap's tree the leaves still spread
# over about 80 ps (446 to 532 ps on the tree of the repaired RTL), which
# hold repair pays for and which puts early captures into the setup
# repair. Each leaf net whose registers come earlier than leaf_target_ps
# gets buffers ahead of its own leaf buffer, by the same rounds and steps
# as the groups. The target is the arrival that 90% of the registers meet,
# so the latest leaves set it and the insertion does not grow.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set leaf_buffer [$driver getInst]
  if { ![regexp {^clkbuf_(\d|leaf)} [$leaf_buffer getName]]
       || "clk_core" ni [lmap clock [get_property [kiensa_pin $driver] clocks] { get_name $clock }] } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
         && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] } {
    lappend leaves [list [$leaf_buffer getName] [$leaf_buffer findITerm A] $sinks]
  }
}
set register_arrivals {}
foreach entry $leaves {
  foreach iterm [lindex $entry 2] {
    set arrival [kiensa_arrival $iterm]
    if { $arrival ni {"" INF -INF} } {
      lappend register_arrivals $arrival
    }
  }
}
set register_arrivals [lsort -real $register_arrivals]
set leaf_target_ps [lindex $register_arrivals [expr { int(0.9 * [llength $register_arrivals]) }]]
set leaf_before [group_means $leaves]
set leaf_added 0
for { set round 1 } { $round <= 2 } { incr round } {
  set inserted 0
  foreach entry $leaves mean [group_means $leaves] {
    lassign $entry name head
    if { $mean eq "" } {
      continue
    }
    set gap [expr { $leaf_target_ps - $mean }]
    if { $gap <= $balance_tolerance_ps || ($round > 1 && $gap < $delay_step_ps / 2.0) } {
      continue
    }
    set count [expr { max(1, int($gap / $delay_step_ps)) }]
    kiensa_delay_ahead $head $delay_master $count clkbuf_balance_leaf_${round}_$leaf_added 0
    incr leaf_added $count
    incr inserted
  }
  global_connect
  kiensa_estimate 1
  utl::info FLW 1022 "Leaf balance round $round: delay ahead of $inserted of [llength $leaves] leaves,\
    $leaf_added buffers in all (target [format %.1f $leaf_target_ps] ps)."
  if { !$inserted } {
    break
  }
}
# EGRESS LEAVES
# The forwarded clock must lie within 30 ps of every egress port flop, and
# the core reset synchronizer among them leads by about 35 ps, so the other
# egress flops must meet closer than a whole delay step. The delay buffer
# ahead of each egress leaf is sized again (BUFx2 to BUFx6f) to bring the
# leaf nearest the mean of the egress leaves. The sizes are tried on the
# timer alone at the leaf buffer's output, as the wires stay, and legalized
# after.
set egress_insts [dict create]
foreach pin [kiensa_egress_clock_pins] {
  dict set egress_insts [sta::sta_to_db_inst [$pin instance]] 1
}
set egress_leaves {}
foreach entry $leaves mean [group_means $leaves] {
  if { $mean eq "" } {
    continue
  }
  foreach iterm [lindex $entry 2] {
    if { [dict exists $egress_insts [$iterm getInst]] } {
      lappend egress_leaves $entry
      break
    }
  }
}
if { ![llength $egress_leaves] } {
  utl::error FLW 1023 "No leaf net clocks an egress port flop."
}
set egress_means [group_means $egress_leaves]
set egress_target [expr { [tcl::mathop::+ {*}$egress_means] / [llength $egress_means] }]
set resized 0
foreach entry $egress_leaves mean $egress_means {
  set driver [[[lindex $entry 1] getNet] getFirstOutput]
  if { $driver eq "NULL" || ![string match clkbuf_balance_leaf_* [[$driver getInst] getName]] } {
    continue
  }
  set buffer [$driver getInst]
  set output [[[lindex $entry 1] getInst] findITerm Y]
  set start [kiensa_arrival $output]
  set best [$buffer getMaster]
  set best_error [expr { abs($mean - $egress_target) }]
  foreach name {BUFx2 BUFx3 BUFx4 BUFx6f} {
    $buffer swapMaster [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
    set error [expr { abs($mean + [kiensa_arrival $output] - $start - $egress_target) }]
    if { $error < $best_error - 0.5 } {
      set best [$buffer getMaster]
      set best_error $error
    }
  }
  $buffer swapMaster $best
  incr resized
}
kiensa_estimate 1
set egress_after [group_means $egress_leaves]
puts $balance_report [format "egress leaves: %d, means %.1f to %.1f ps before sizing, %.1f to %.1f ps after, %d delay buffers sized" \
  [llength $egress_leaves] [tcl::mathfunc::min {*}$egress_means] [tcl::mathfunc::max {*}$egress_means] \
  [tcl::mathfunc::min {*}$egress_after] [tcl::mathfunc::max {*}$egress_after] $resized]

set leaf_before [lsearch -all -inline -not -exact $leaf_before {}]
set leaf_after [lsearch -all -inline -not -exact [group_means $leaves] {}]
puts $balance_report [format "leaves: %d, means %.1f to %.1f ps before, %.1f to %.1f ps after, %d buffers (target %.1f)" \
  [llength $leaves] [tcl::mathfunc::min {*}$leaf_before] [tcl::mathfunc::max {*}$leaf_before] \
  [tcl::mathfunc::min {*}$leaf_after] [tcl::mathfunc::max {*}$leaf_after] $leaf_added $leaf_target_ps]

# CORE RESET SYNCHRONIZER
# Its output clears every core register synchronously and also leaves as the
# port ready, so its clock must stay within 48 ps of the mean of the port
# registers at every corner (the specification's port skew), and a lead
# gives the clear more of the cycle. It moves to the free-running net near
# it that puts it about reset_lead_ps ahead of that mean at SS. The leaf
# nets alone come too late for that lead, so the nets of the balance chains
# ahead of the leaf buffers are candidates as well.
set reset_lead_ps 35.0
set reset_flop [$block findInst u_clkrst.u_rst_core.u_stage2]
if { $reset_flop eq "NULL" } {
  utl::error FLW 1004 "No core reset synchronizer u_clkrst.u_rst_core.u_stage2."
}
lassign [::clock_arrival::measure clk_core] name port_pins means
set port_mean 0.0
dict for {corner time} $means {
  set port_mean [expr { max($port_mean, [sta::time_sta_ui $time]) }]
}
# Both sides are taken midway between early and late, at the corner where
# that is latest, as sign-off takes the port skew.
proc reset_middle { iterm } {
  return [kiensa_middle [kiensa_pin $iterm] clk_core]
}
set reset_pin [$reset_flop findITerm CLK]
set reset_before [reset_middle $reset_pin]
set reset_target [expr { $port_mean - $reset_lead_ps }]
lassign [$reset_flop getLocation] reset_x reset_y
set candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^clkbuf_(\d|leaf|tap|top|balance)} [[$driver getInst] getName]]
       || ![kiensa_free_running $net] } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [kiensa_um [expr { abs($x - $reset_x) + abs($y - $reset_y) }]]
  set arrival [kiensa_arrival $driver]
  if { $distance > 100.0 || $arrival in {"" INF -INF} } {
    continue
  }
  # About 0.1 ps a micron of wire to the flop
  lappend candidates [list [expr { abs($arrival + 0.1 * $distance - $reset_target) }] $net]
}
set best [$reset_pin getNet]
set best_error [expr { abs($reset_before - $reset_target) }]
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
  kiensa_reconnect $reset_pin [lindex $candidate 1]
  kiensa_estimate
  set arrival [reset_middle $reset_pin]
  set error [expr { abs($arrival - $reset_target) }]
  if { $error < $best_error && $port_mean - $arrival < 40.0 } {
    set best [lindex $candidate 1]
    set best_error $error
  }
}
kiensa_reconnect $reset_pin $best
kiensa_estimate
puts $balance_report [format "reset synchronizer: %.1f -> %.1f ps, port registers' mean %.1f ps, on %s" \
  $reset_before [reset_middle $reset_pin] $port_mean [$best getName]]

# SHIFT LEGS
# In shift, scan_clk reaches the core registers through the core tree, but
# the MAC and APB registers through the scan inputs (B1) of their own test
# muxes, about 300 ps earlier. Shift hold from those registers into the
# core synchronizers then misses by over 200 ps, and hold repair stalls on
# the synchronizers' first stages. Each leg gets buffers ahead of its mux's
# scan input, in the tap balance's rounds and steps, until the mean shift
# arrival of its registers is within a delay step of the core's. Only this
# step reads the shift arrivals, so test_mode is set to 1 for it alone. No
# functional clock passes B1, which the function-mode means confirm.
proc sinks_behind { mux_name } {
  set mux [[ord::get_db_block] findInst $mux_name]
  return [kiensa_sinks_below [[$mux findITerm Y] getNet] 1]
}
set domains {u_clkrst.u_mux_core.u_mux u_clkrst.u_mux_rx.u_mux u_clkrst.u_mux_apb.u_mux}
set domain_sinks [dict create]
foreach mux_name $domains {
  dict set domain_sinks $mux_name [sinks_behind $mux_name]
}
set function_before [lmap mux_name $domains { kiensa_mean_arrival [dict get $domain_sinks $mux_name] }]

set_case_analysis 1 [get_ports test_mode]
set shift_core [kiensa_mean_arrival [dict get $domain_sinks u_clkrst.u_mux_core.u_mux]]
foreach mux_name [lrange $domains 1 end] leg {rx apb} {
  set sinks [dict get $domain_sinks $mux_name]
  set scan_input [[$block findInst $mux_name] findITerm B1]
  set leg_before [kiensa_mean_arrival $sinks]
  if { $leg_before eq "" } {
    utl::error FLW 1063 "scan_clk does not reach the registers behind $mux_name with test_mode at 1."
  }
  set leg_added 0
  for { set round 1 } { $round <= 4 } { incr round } {
    set gap [expr { $shift_core - [kiensa_mean_arrival $sinks] }]
    if { $gap <= $delay_step_ps } {
      break
    }
    set count [expr { int($gap / $delay_step_ps) }]
    kiensa_delay_ahead $scan_input $delay_master $count clkbuf_shift_${leg}_$round
    incr leg_added $count
    kiensa_estimate 1
  }
  set line [format "shift leg of %s: %d registers, %.1f -> %.1f ps against the core's %.1f ps, %d buffers" \
    $mux_name [llength $sinks] $leg_before [kiensa_mean_arrival $sinks] $shift_core $leg_added]
  utl::info FLW 1062 $line
  puts $balance_report $line
}
set_case_analysis 0 [get_ports test_mode]

set function_after [lmap mux_name $domains { kiensa_mean_arrival [dict get $domain_sinks $mux_name] }]
set line "function mode, mean arrival behind the test muxes:"
foreach mux_name $domains first $function_before last $function_after {
  append line [format " %s %.1f -> %.1f ps" $mux_name $first $last]
}
utl::info FLW 1064 $line
puts $balance_report $line

# FORWARDED CLOCK, SRAM CLOCKS AND SCAN ORDER
source $::env(KIENSA_FLOW)/clock_out.tcl
source $::env(KIENSA_FLOW)/clock_sram.tcl
source $::env(KIENSA_FLOW)/scan/reorder.tcl
kiensa_estimate
global_route -end_incremental
set ::kiensa_on_global_route 0
unset_case_analysis [get_ports test_mode]
close $balance_report

orfs_write_db $::env(RESULTS_DIR)/4_2_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_cts_tree.sdc
