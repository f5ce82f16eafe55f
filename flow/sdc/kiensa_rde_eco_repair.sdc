# Read by the repair sessions of the ECO stage (flow/eco.tcl and
# flow/eco_touch.tcl) after the ECO additions, and by no session that
# reports or decides: the extractions, the verdicts and the swaps read the
# ECO additions alone.

# SHIFT RESET REMOVAL MARGIN
# The ECO additions give rst_n the shift mode's minimum input delay, zero
# from the mean scan_clk arrival, so that hold repair sees the removal
# check at the reset synchronizers. On the seventh pass that check at the
# core counter synchronizer met the 15 ps hold margin on estimates and
# missed by 0.25 ps at FF once the ECO round had routed and extracted the
# block (runs/seventh_pass.rst). Here the minimum input delay is 20 ps
# lower, so that repair leaves that much more delay on these paths.
source /opt/signoff/sdc.tcl

set eco_repair_outside [at_mean_arrival scan_clk]
set_input_delay {*}$eco_repair_outside -min -20 -add_delay [get_ports rst_n]
