source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# TOP LEVEL
source $::env(KIENSA_FLOW)/clock_pre.tcl
source $::env(KIENSA_FLOW)/clock_top.tcl

# SCAN CLOCK PORT
# scan_clk reaches the B1 pins of the three test muxes, and no tree is
# built on it. Sign-off asks for a buffer between every port and the logic
# it meets (electrical, port_buffers), which the seventh pass failed on
# this port. One clock buffer beside the port drives the three muxes, and
# the placement below moves it into a legal site.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] \
                   clkbuf_port_scan_clk]
set scan_buffered [odb::dbNet_create $block clknet_port_scan_clk]
$scan_buffered setSigType CLOCK
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $scan_buffered
  $inst setDoNotTouch $kept
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm Y] connect $scan_buffered
set core [$block getCoreArea]
set port_box [$scan_port getBBox]
$scan_buffer setLocation [expr { max([$port_box xMin], [$core xMin]) }] \
  [expr { max([$port_box yMin], [$core yMin]) }]
$scan_buffer setPlacementStatus PLACED
utl::info FLW 1048 "scan_clk drives [$scan_buffer getName], which drives\
  [expr { [$scan_buffered getITermCount] - 1 }] pins on [$scan_buffered getName]."
global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $::kiensa_top_buffers {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# LOCAL TREES
# One tree for each tap's root net, each gate's output and the two other
# functional clocks. Listed nets are the only ones built, so the top level
# and the egress tap's leaves keep their buffers.
set local_nets [lmap tap $::kiensa_taps { [lindex $tap 1] getName }]
foreach pair $::kiensa_gate_taps {
  lappend local_nets [[[[lindex $pair 0] findITerm GCLK] getNet] getName]
}
foreach mux {u_clkrst.u_mux_rx.u_mux u_clkrst.u_mux_apb.u_mux} {
  lappend local_nets [[[[$block findInst $mux] findITerm Y] getNet] getName]
}
log_cmd clock_tree_synthesis -clk_nets [join $local_nets " "] {*}$::env(CTS_ARGS)

source $::env(KIENSA_FLOW)/clock_local.tcl
source $::env(KIENSA_FLOW)/clock.tcl

# LEGALIZATION
estimate_parasitics -placement
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
