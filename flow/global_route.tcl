# The platform's global route step, with repair and antenna repair, on the
# repaired tree. The step's own load_design finds this database loaded and
# reads nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(KIENSA_FLOW)/clock_layers.tcl
source $::env(KIENSA_FLOW)/clock_lib.tcl

# The platform step estimates with estimate_parasitics -global_routing,
# which would credit the top level's wide wire (kiensa_estimate_routed), so
# that form is routed through the estimate at minimum-width resistance.
rename estimate_parasitics kiensa_estimate_parasitics
proc estimate_parasitics { args } {
  if { $args eq "-global_routing" } {
    return [kiensa_estimate_routed]
  }
  return [kiensa_estimate_parasitics {*}$args]
}
source $::env(SCRIPTS_DIR)/global_route.tcl
