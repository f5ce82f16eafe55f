# The platform's global route step, with repair and antenna repair, on the
# repaired tree. The step's own load_design finds this database loaded and
# reads nothing. From here the top level carries its wide rule, which the
# estimate credits and the extraction does not (flow/clock_rule.tcl), so
# this stage's repair sees the top level at down to a fifth of its
# resistance.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(KIENSA_FLOW)/clock_layers.tcl

# M5 AND M6 HEADROOM
# The first pass of release 1.1 ended its 30 congestion iterations with five
# M6 edges one track over (capacity 6, usage 7) in the channels beside the
# ring macros at y = 53 um, under the lane buses and the top level's wide
# rule, and stopped (GRT-0116, which advised 12% for the 25% adjustment).
# M5 and M6 keep 15% in hand here, the other layers the platform's 25%.
set_global_routing_layer_adjustment M5-M6 0.15
source $::env(SCRIPTS_DIR)/global_route.tcl
