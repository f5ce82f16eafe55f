# Branch repeater trial, not a stage of the flow: on a global-routed
# database (TRIAL_IN), puts one clock buffer at TRIAL_XY (um) on the net
# that drives TRIAL_LOAD, so that it drives that pin alone, legalizes it,
# routes the changed nets again and writes TRIAL_OUT for make clock-tree
# CLOCK_GLOBAL_ROUTE=1. Run through the flow's 'run' target.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. eco_lib.tcl]

eco_load $::env(TRIAL_IN)
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  utl::error FLW 992 "$::env(TRIAL_IN) holds no global route."
}
global_route -start_incremental

set load [$block findITerm $::env(TRIAL_LOAD)]
if { $load == "NULL" || [$load getNet] == "NULL" } {
  utl::error FLW 993 "$::env(TRIAL_LOAD) is no connected pin."
}
set branch [[$load getNet] getName]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $branch -load_pins [get_pins $::env(TRIAL_LOAD)] \
  -location $::env(TRIAL_XY) -buffer_name clkbuf_repeater -net_name clknet_repeater
set repeater [[[$load getNet] getFirstOutput] getInst]
utl::info FLW 994 "[$repeater getName] on $branch, driving $::env(TRIAL_LOAD)"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
lassign [$repeater getLocation] x y
utl::info FLW 995 "[$repeater getName] placed at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] um"

global_route -end_incremental
write_db $::env(TRIAL_OUT)
