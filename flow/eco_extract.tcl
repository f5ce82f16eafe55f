# One extraction session of the ECO stage: reads ECO_ODB, extracts it with
# the kit's rules, writes ECO_SPEF, and reports its timing as ECO_STAGE
# (before or after). The database is never written here, since extraction
# rewrites its wires. The report after repair stands beside the one before.
# After repair, with ECO_VERDICT set, it also writes whether the result
# needs another round (eco_verdict in eco_round.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

eco_load $::env(ECO_ODB)

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(ECO_SPEF)
eco_read_spef $::env(ECO_SPEF)
eco_mark extraction

eco_constraints
set summary_file $::env(RESULTS_DIR)/5_4_eco_before.summary
switch $::env(ECO_STAGE) {
  before {
    set summary [eco_report before {}]
    set file [open $summary_file w]
    puts $file $summary
    close $file
  }
  after {
    if { ![file exists $summary_file] } {
      utl::error FLW 980 "No summary from before repair in $summary_file."
    }
    set file [open $summary_file]
    set before [read $file]
    close $file
    set after [eco_report after $before]
    if { [info exists ::env(ECO_VERDICT)] } {
      eco_verdict $after $::env(ECO_VERDICT)
    }
  }
  default {
    utl::error FLW 981 "ECO_STAGE is $::env(ECO_STAGE), not before or after."
  }
}
eco_mark report_$::env(ECO_STAGE)
