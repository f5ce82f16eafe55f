# Touch-up round of the ECO stage. The ECO round routes the whole block
# again, so its result moves off the estimates that its repair met: on the
# fifth pass one endpoint read -2.3 ps of setup (+25.3 on estimates) and two
# pins of one net 325 ps of slew against 320, and sign-off read the core
# reset synchronizer's clock 49.9 ps ahead of the registers' mean at SS,
# over the 48 ps of port skew (runs/fifth_pass.rst). This round reads that
# result with its own extraction, delays that clock pin if it still leads
# by over 40 ps, repairs only what misses or comes near a limit, and routes
# the block again from the guides, all but the clock_top top level. A route
# of only the changed nets among the kept wires did not converge
# (runs/fifth_pass.rst).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

eco_load $::env(RESULTS_DIR)/5_4_eco.odb
eco_read_spef $::env(RESULTS_DIR)/5_4_eco.spef
eco_constraints
# Repair margins that the reports and the verdict do not read.
read_sdc $::env(KIENSA_ECO_REPAIR_SDC)
eco_mark constraints

# MARGINS AND ESTIMATES
# Nets that repair changes are estimated, every other net keeps its
# extraction. The estimates are Steiner trees from placement: the global
# routes read back from 5_4_eco.odb reach fewer pins than their nets have
# on many nets (RSZ-0074 on 13 nets in the first minutes of a trial), and
# repair stops on each one. Slew and capacitance margins are narrower than
# the ECO round's 15%, so that repair touches only the nets near a limit on
# extracted figures. The setup margin of 25 ps covers what the route of the
# whole block moves a repaired path: a trial with 10 ps repaired the worst
# endpoint to +10.3 ps on estimates, and it read -0.8 ps once routed and
# extracted. Hold keeps the stages' 15 ps.
set ::env(SLEW_MARGIN) 8
set ::env(CAP_MARGIN) 8
set ::env(SETUP_SLACK_MARGIN) 25
eco_scale_wire 1.10 1.07

foreach corner $::env(CORNERS) {
  foreach check {max_slew max_capacitance} {
    lassign [eco_violators $corner $check] count worst
    utl::info FLW 987 "Before the touch-up at $corner: $count $check violators, worst slack $worst."
  }
  utl::info FLW 988 "Before the touch-up at $corner: setup WNS\
    [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold WNS\
    [format %.1f [sta::worst_slack -corner $corner -min]] ps."
}

remove_fillers
if { ![grt::have_routes] } {
  utl::error FLW 969 "5_4_eco.odb holds no complete set of global route guides."
}
log_cmd global_route -start_incremental
est::set_parasitics_src placement
eco_snapshot
eco_mark incremental_start

# CORE RESET SYNCHRONIZER
# Its output leaves as the egress ports' ready, so its clock stays within
# the port skew of the mean. For the synchronous clear across the block,
# the clock adjustments on the first global route aimed it 30 ps ahead of
# the mean and reached 13 ps on estimates; the stage's own global route and
# extraction left it 49.9 ps ahead. A buffer ahead of its clock pin brings
# it back to about 30 ps ahead, and setup repair then sees the clear paths
# that the later launch costs.
eco_delay_clock_pin u_clkrst.u_rst_core.u_stage2/CLK clk_core 30.0 40.0 \
  {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
eco_mark reset_clock

# REPAIR
eco_repair repair_design_helper
eco_mark repair_design
eco_repair repair_timing_helper -setup
eco_mark repair_setup
eco_repair repair_timing_helper -hold
eco_mark repair_hold
eco_release_held

eco_legalize
eco_mark placement

# ROUTE
# Every signal net but the clock_top ones loses its wires and is routed
# again from its guide, as in the ECO round. The guides of the touched nets
# come from the incremental global route, every other net keeps its own.
eco_unroute
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_touch_congestion.rpt
eco_check_guides
eco_mark incremental_end

# Keep-outs beside the kept wide wires (eco_wide_keepouts).
eco_wide_keepouts
eco_detailed_route $::env(REPORTS_DIR)/5_5_eco_touch_drc.rpt 5 1
eco_remove_keepouts
set clock_wires_stage 5_5_eco_touch
source [file join [file dirname [info script]] clock_wires.tcl]
eco_mark detailed_route
eco_fill
eco_mark fill

# The extraction and the report run in a session of their own.
log_cmd write_db $::env(RESULTS_DIR)/5_5_eco_touch.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco_touch.sdc
eco_mark write
