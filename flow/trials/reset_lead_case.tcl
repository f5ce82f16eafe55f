# Bad-input case of the touch-up's reset step, not a stage of the flow: on
# the ECO's database and its extraction (RESULTS_DIR/5_4_eco.odb and .spef),
# asks for the core reset synchronizer within 5 ps of the mean clock
# arrival, which no offered buffer reaches, so eco_delay_clock_pin must
# stop on FLW-0993. Run through the flow's 'run' target; prints whether
# the case stopped.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. eco_lib.tcl]
source [file join [file dirname [info script]] .. eco_round.tcl]

eco_load $::env(RESULTS_DIR)/5_4_eco.odb
eco_read_spef $::env(RESULTS_DIR)/5_4_eco.spef
eco_constraints
est::set_parasitics_src placement
if { [catch { eco_delay_clock_pin u_clkrst.u_rst_core.u_stage2/CLK clk_core 3.0 5.0 \
                {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L} } message] } {
  puts "CASE STOPPED as it must: $message"
} else {
  utl::error FLW 999 "The reset step accepted a lead limit that no buffer meets."
}
