# The platform's global route step, with repair and antenna repair, on the
# repaired tree. The step's own load_design finds this database loaded and
# reads nothing. From here the top level carries its wide rule, which the
# estimate credits and the extraction does not (flow/clock_rule.tcl), so
# this stage's repair sees the top level at down to a fifth of its
# resistance.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(KIENSA_FLOW)/clock_layers.tcl
source $::env(SCRIPTS_DIR)/global_route.tcl
