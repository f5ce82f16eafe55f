# A session of its own: in the balance session the resizer stopped on
# EST-0104 (inconsistent parasitics state) after the incremental routes of
# the clock steps. The constraints from before the tree are read first and
# then the flow SDC with the tree marked as built, because the tree stage's
# own SDC already holds the port budgets' reference pins, and reading the
# flow SDC over it crashed the timer (signal 11 in
# ArrivalVisitor::enqueueRefPinInputDelays). The global route is the one
# that the balance session saved with the tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_cts_tree.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(KIENSA_SDC)
set_propagated_clock [all_clocks]
set clock_pins [llength [all_registers -clock clk_core -clock_pins]]
if { $clock_pins < 10000 } {
  utl::error FLW 944 "Only $clock_pins register clock pins see clk_core after the tree."
}

# REPAIR ON THE TREE'S GLOBAL ROUTE
# Setup and hold at both corners, with the hold margin from the settings,
# on the route that the taps were balanced on, so that hold is repaired on
# the arrivals that the balance left. The layer settings are stored in the
# database, and they are set again here, so that they do not depend on the
# session that wrote it.
source $::env(KIENSA_FLOW)/clock_layers.tcl
if { ![grt::have_routes] } {
  log_cmd global_route -congestion_iterations 30
}
estimate_parasitics -global_routing

# INCREMENTAL ROUTES
# The router's grid in this session holds none of the routes loaded with
# the database, only the nets that the incremental routes below route
# again (an incremental route with no changes reports no demand on any
# layer). Its overflow is therefore not the design's congestion, and the
# global route stage routes every net afresh and judges that. An overflow
# here is reported with its regions (GRT-0115) and does not stop the
# session, which by then holds hours of repair.
set route_report $::env(REPORTS_DIR)/congestion_repair

# The repaired cells are legalized inside an incremental route, which then
# routes the nets that they changed. Repair itself runs outside it, since
# the resizer stops on EST-0104 (inconsistent parasitics state) inside.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# SLEW AND CAPACITANCE FIRST
# On the tree's route, long data nets detour round the ring macros at up
# to 2.5 times their placement length. On the repaired RTL's trial 585 of
# them broke the slew limit (539 ps into u_egress1.band_data[236]_reg),
# which set the worst setup path and left repair_timing without a legal
# buffering for them (RSZ-2021). repair_design buffers them first, as the
# global route stage does.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file ${route_report}_design.rpt
estimate_parasitics -global_routing
repair_timing_helper -setup

# HOLD WITH DELAY CELLS
# The hold buffers are the kit's delay cells HB1xp67 to HB4xp67 (LVT) as well
# as the plain buffers. The kit's dont-use list bars every *xp* cell, and
# these four with them, so that on the earlier tree stage (RTL of 3153b3a)
# hold repair put 7,325 BUFx2 class buffers on 7,976 end points in 3.1 hours.
# They are freed for this step alone and barred again after it, so that no
# setup or slew repair picks them. Each corner's Liberty holds its own copy
# of a cell, so the check counts names.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L
                               */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set hold_names [lsort -unique [lmap cell $hold_cells {get_name $cell}]]
if { [llength $hold_names] != 4 } {
  utl::error FLW 1083 "Found [llength $hold_names] of the 4 LVT hold delay cells ($hold_names)."
}
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file ${route_report}_timing.rpt
estimate_parasitics -global_routing

# REPORT
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1 >> $report

source $::env(KIENSA_FLOW)/clock_rule.tcl
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
