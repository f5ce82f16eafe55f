# Repair session of the ECO stage. It reads the detailed route with the
# parasitics that eco_extract.tcl extracted from it in a session of its
# own, repairs slew, capacitance, setup and hold at both corners, legalizes
# the changed cells around locked ones, and routes the block again from its
# guides, all but the clock_top top level. The database is written without
# an extraction after it.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_round.tcl]
source [file join [file dirname [info script]] clock_lib.tcl]

# DATABASE
# The routed database is read without its stage SDC. That SDC already holds
# input delays with reference pins, and OpenSTA crashes once the flow SDC
# replaces them (ORD-2018 in the arrival search).
eco_load $::env(RESULTS_DIR)/5_3_fillcell.odb
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_constraints
# Repair margins that the reports and the verdict do not read.
read_sdc $::env(KIENSA_ECO_REPAIR_SDC)
eco_mark constraints

# Clock nets to split for sink slew (eco_split_clock_net), found on the
# extraction before anything changes: over 50 ps at a sink, 10 ps inside the
# sign-off limit, with at least 8 loads (the SRAM clock nets have 3).
set clock_slew_nets [eco_clock_slew_nets 50.0 8]

# REPAIR
# Untouched nets keep their extracted parasitics, and nets that repair
# changes get global route estimates. Against those estimates repair aims
# past the limits. After the first ECO round, which routed the whole block
# again, 155 pins at SS ended up to 10.6% over the 320 ps slew limit, and
# setup that repair had met on estimates (+0.2 ps) read -40.9 ps extracted.
# Here the slew and capacitance limits take a margin of 15%, and setup one
# of 25 ps; hold keeps the 15 ps margin of the stages before.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 15
set ::env(SETUP_SLACK_MARGIN) 25

# Estimates calibrated to extraction
# Resizing a cell drops its nets' extracted parasitics for estimates. On the
# third pass those estimates read the nets of the 99 failing paths short of
# extraction (median load 1.04 times, 1.08 over 10 fF, median wire delay
# 1.19 times, a register's 38 fF output net 48.7 ps for 72 ps), so repair
# counted gains that were never there (flow/trials/path_study.tcl). Signal
# layers are scaled to match.
set resistance_scale 1.10
set capacitance_scale 1.07
set tech [ord::get_db_tech]
set scene [lindex [sta::scenes] 0]
for { set level 2 } { $level <= 7 } { incr level } {
  set layer [$tech findRoutingLayer $level]
  set resistance [est::layer_resistance $layer $scene]
  set capacitance [est::layer_capacitance $layer $scene]
  set_layer_rc -layer [$layer getName] \
    -resistance [expr { $resistance * $resistance_scale / 1e9 }] \
    -capacitance [expr { $capacitance * $capacitance_scale * 1e9 }]
  foreach scene_check [sta::scenes] {
    set ratio_r [expr { [est::layer_resistance $layer $scene_check] / $resistance }]
    set ratio_c [expr { [est::layer_capacitance $layer $scene_check] / $capacitance }]
    if { abs($ratio_r - $resistance_scale) > 1e-6 || abs($ratio_c - $capacitance_scale) > 1e-6 } {
      utl::error FLW 982 "[$layer getName] scaled by $ratio_r and $ratio_c, not $resistance_scale and $capacitance_scale."
    }
  }
}
remove_fillers
if { ![grt::have_routes] } {
  utl::error FLW 969 "5_3_fillcell.odb holds no complete set of global route guides."
}
log_cmd global_route -start_incremental
eco_mark incremental_start

eco_snapshot

# CORE RESET SYNCHRONIZER
# The steps below measure on the extraction of the detailed route and
# estimate only the nets they change, from placement, as the touch-up round
# does. Repair then estimates from the global route.
est::set_parasitics_src placement

# Its output leaves as the egress ports' ready, so its clock stays within
# the port skew of the mean. The tree stage set its lead on the tree's own
# global route; on the fifth pass the detailed route and extraction left it
# 49.9 ps ahead, over the 48 ps of port skew (runs/fifth_pass.rst). Where it
# leads by over 40 ps, a buffer ahead of its clock pin brings it back to
# about 30 ps, and setup repair then sees the clear paths that the later
# launch costs. One that leads by less than 30 ps moves to an earlier tree
# net nearby, for the clear's share of the cycle: the trial's tree stage left
# it 19.5 ps ahead at SS.
eco_delay_clock_pin u_clkrst.u_rst_core.u_stage2/CLK clk_core 30.0 40.0 \
  {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
eco_advance_clock_pin u_clkrst.u_rst_core.u_stage2/CLK clk_core 35.0 30.0 40.0 60.0
eco_mark reset_clock

est::set_parasitics_src global_routing

# CLOCK SINK SLEW
# The split nets lose their extraction and are estimated from the global
# route, as every net that repair changes.
foreach entry $clock_slew_nets {
  eco_split_clock_net [lindex $entry 0]
}
eco_mark clock_split

eco_repair repair_design_helper
eco_mark repair_design
eco_repair repair_timing_helper -setup
eco_mark repair_setup
eco_repair repair_timing_helper -hold
eco_mark repair_hold
eco_release_held

# LEGALIZATION
# Only new and resized cells may move. Every other placed cell is locked for
# the placer and released afterwards. Where the new cells do not fit between
# locked ones, the placer runs again with every placed cell free, and the
# neighbours it moves are routed again with the rest.
eco_legalize
eco_mark placement

# CHANGED NETS AND THE ROUTE
# Every signal wire but those of the clock_top top level is removed, and
# the whole block is routed again from its guides. On the third pass two
# other ways failed. Routing only the changed nets around the old wires, in
# the first ECO round, stopped in the router's connectivity check on 9,620
# untouched nets, after an extraction in the same session had rewritten the
# old wires. With the extraction moved to a session of its own, the same
# route stopped twice at pin access (DRT-1231) beside new cells, and on the
# third attempt ended with 5,780 markers (shorts and end-of-line spacing
# against the kept wires) that nine more iterations did not move
# (runs/third_pass.rst).
eco_unroute
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
eco_check_guides
eco_mark incremental_end

# DETAILED ROUTE
# Pin access failures (DRT-1231) take up to three routes. Markers are not
# cleared here: any marker after a route stops the session.
# Keep-outs beside the kept wide wires (eco_wide_keepouts).
eco_wide_keepouts
eco_detailed_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt 3 0
eco_remove_keepouts
set clock_wires_stage 5_4_eco
source [file join [file dirname [info script]] clock_wires.tcl]
eco_mark detailed_route

# FILL AND SUPPLIES
eco_fill
eco_mark fill

# RESULT
# The extraction and the report after repair run in a session of their own
# (eco_extract.tcl), so the database is written as the router left it.
log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
eco_mark write
