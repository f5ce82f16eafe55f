# Path study, not a stage of the flow: reports the setup paths to the
# endpoints listed in STUDY_ENDPOINTS at the slow corner, with parasitics
# from STUDY_SPEF or, when it is empty, from global route estimates, so that
# one set of paths can be read under both. Run through the flow's 'run'
# target with KIENSA_SDC and KIENSA_ECO_SDC set as for the ECO stage.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. eco_lib.tcl]

eco_load $::env(STUDY_ODB)
if { $::env(STUDY_SPEF) != "" } {
  eco_read_spef $::env(STUDY_SPEF)
} else {
  if { ![grt::have_routes] } {
    utl::error FLW 990 "$::env(STUDY_ODB) holds no global route guides."
  }
  est::set_parasitics_src global_routing
  estimate_parasitics -global_routing
}
eco_constraints

# Only -to: a -from filter searches the whole design again for each path.
set file [open $::env(STUDY_ENDPOINTS)]
set pins [get_pins [split [string trim [read $file]] "\n"]]
close $file
if { [llength $pins] == 0 } {
  utl::error FLW 991 "No endpoint of $::env(STUDY_ENDPOINTS) is in the design."
}
report_checks -path_delay max -scenes slow -to $pins -group_path_count [llength $pins] \
  -endpoint_path_count 1 -format full_clock -fields {capacitance slew input_pin} -digits 1 \
  > $::env(STUDY_OUT)
