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
# A group is a tap buffer or a clock gate with the registers below it. Its
# head is the pin where delay goes in.
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clkbuf_tap_* $name] } {
    lappend groups [list $name [$inst findITerm A] [kiensa_sinks_below [[$inst findITerm Y] getNet]]]
  } elseif { [string match ICG* [[$inst getMaster] getName]] } {
    lappend groups [list $name [$inst findITerm CLK] [kiensa_sinks_below [[$inst findITerm GCLK] getNet]]]
  }
}
if { [llength $groups] != 52 } {
  utl::error FLW 1020 "Expected 16 taps and 36 clock gates, found [llength $groups] groups."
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

# CORE RESET SYNCHRONIZER
# Its output clears every core register synchronously and also leaves as the
# port ready, so its clock must stay within 48 ps of the mean of the port
# registers at every corner (the specification's port skew), and a lead
# gives the clear more of the cycle. It moves to the free-running net near
# it that puts it about reset_lead_ps ahead of that mean at SS.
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
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[kiensa_pin $iterm] vertices] 0] rise]
  return [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values [dict get $times clk_core]]]]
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
  if { $driver eq "NULL" || ![regexp {^clkbuf_(\d|leaf|tap|top)} [[$driver getInst] getName]]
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
