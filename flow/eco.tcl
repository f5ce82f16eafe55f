source $::env(SCRIPTS_DIR)/load.tcl

proc eco_mark { step } {
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak
  close $status
  set seconds [expr { [clock seconds] - $::eco_start }]
  utl::info FLW 960 "ECO step $step done at $seconds s, peak memory [expr { $peak / 1024 }] MB."
}

# Counts the violators that report_check_types lists for one check at one
# corner. Every line of the report must be understood.
proc eco_violators { corner check } {
  utl::redirectStringBegin
  report_check_types -scenes $corner -$check -violators -no_line_splits
  set text [utl::redirectStringEnd]
  set count 0
  set worst ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit\s+\S+\s+Slack$|^-+$} $line] } {
      continue
    }
    if { ![regexp {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> slack] } {
      utl::error FLW 961 "Unparsed line in the $check report at $corner: $line"
    }
    incr count
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [list $count $worst $text]
}

# Extraction with the kit's rules, read back for every corner. Drivers
# without parasitics are allowed only where their net has no load.
proc eco_extract { } {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }

  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set kind ""
  set kinds {}
  set floating 0
  foreach line [split $text "\n"] {
    if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind] } {
      lappend kinds $kind
      if { $kind == "partially unannotated" && $count > 0 } {
        utl::error FLW 962 "$count drivers are partly without parasitics after extraction."
      }
      continue
    }
    if { $line == "" } {
      continue
    }
    if { $kind != "unannotated" || ![regexp {^ (\S+)$} $line -> name] } {
      utl::error FLW 963 "Unparsed line in the parasitic annotation report: $line"
    }
    set term [expr { [string first / $name] >= 0 ? [$block findITerm $name] : [$block findBTerm $name] }]
    if { $term == "NULL" } {
      utl::error FLW 964 "Unannotated driver $name is not in the database."
    }
    set net [$term getNet]
    if { $net != "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
      utl::error FLW 965 "Net [$net getName] has loads but no parasitics after extraction."
    }
    incr floating
  }
  if { [llength $kinds] != 2 } {
    utl::error FLW 978 "The parasitic annotation report has no driver counts."
  }
  utl::info FLW 966 "Extraction annotated every loaded net; $floating drivers have no load."

  # The timer holds the parasitics now, so the RC network is taken out of
  # the database, which is written without it as after detailed route.
  foreach net [$block getNets] {
    $net destroyParasitics
  }
}

proc eco_report { stage before } {
  set report $::env(REPORTS_DIR)/5_4_eco_$stage.rpt
  set summary {}
  set lists {}
  foreach corner $::env(CORNERS) {
    foreach {key value} [list \
        setup_wns [sta::worst_slack -corner $corner -max] \
        setup_tns [sta::total_negative_slack -corner $corner -max] \
        hold_wns [sta::worst_slack -corner $corner -min] \
        hold_tns [sta::total_negative_slack -corner $corner -min]] {
      dict set summary $corner $key [format %.1f $value]
    }
    foreach check {max_slew max_capacitance} {
      lassign [eco_violators $corner $check] count worst text
      dict set summary $corner $check $count
      dict set summary $corner ${check}_worst [expr { $worst == "" ? "-" : $worst }]
      append lists "$corner\n$text\n"
    }
  }

  foreach {check union} [list max_slew [sta::max_slew_violation_count] \
                           max_capacitance [sta::max_capacitance_violation_count]] {
    set counts [lmap corner $::env(CORNERS) { dict get $summary $corner $check }]
    if { $union < [tcl::mathfunc::max {*}$counts] || $union > [tcl::mathop::+ {*}$counts] } {
      utl::error FLW 967 "$check violators per corner ($counts) disagree with $union over all corners."
    }
  }

  set file [open $report w]
  puts $file "ECO timing $stage repair, extracted parasitics, flow SDC"
  puts $file [format "%-26s %12s %12s" "" $stage [expr { $before == {} ? "" : "before" }]]
  foreach corner $::env(CORNERS) {
    foreach {key label} {setup_wns "setup WNS (ps)" setup_tns "setup TNS (ps)"
                         hold_wns "hold WNS (ps)" hold_tns "hold TNS (ps)"
                         max_slew "slew violators" max_slew_worst "worst slew slack (ps)"
                         max_capacitance "cap violators" max_capacitance_worst "worst cap slack (fF)"} {
      set line [format "%-26s %12s" "$corner $label" [dict get $summary $corner $key]]
      if { $before != {} } {
        append line [format " %12s" [dict get $before $corner $key]]
      }
      puts $file $line
      utl::report $line
    }
  }
  puts $file "setup endpoints failing [sta::endpoint_violation_count max],\
    hold endpoints failing [sta::endpoint_violation_count min] (all corners)"
  puts $file ""
  close $file

  set slow [lindex $::env(CORNERS) 0]
  set fast [lindex $::env(CORNERS) end]
  report_checks -path_delay max -scenes $slow -group_path_count 20 -format end >> $report
  report_checks -path_delay min -scenes $fast -group_path_count 20 -format end >> $report
  report_checks -path_delay max -scenes $slow -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $fast -fields {slew capacitance fanout} -digits 1 >> $report

  set file [open $report a]
  puts $file $lists
  close $file
  return $summary
}

proc eco_cell { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set ::eco_start [clock seconds]

# DATABASE
# The routed database is read without its stage SDC. That SDC already holds
# input delays with reference pins, and OpenSTA crashes once the flow SDC
# replaces them (ORD-2018 in the arrival search).
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
eco_mark load

# PARASITICS
define_process_corner -ext_model_index 0 X
eco_extract
eco_mark extraction

# CONSTRAINTS
# Port budgets count from the mean arrival of the routed tree, so the flow
# SDC is read with the tree marked as built and the parasitics in place.
set ::clock_tree_built 1
read_sdc $::env(KIENSA_SDC)
set_propagated_clock [all_clocks]
set clock_pins [llength [all_registers -clock clk_core -clock_pins]]
if { $clock_pins < 10000 } {
  utl::error FLW 968 "Only $clock_pins register clock pins see clk_core on the routed tree."
}

set before [eco_report before {}]
eco_mark report_before

# REPAIR
# Untouched nets keep their extracted parasitics, and nets that repair
# changes get global route estimates.
remove_fillers
if { ![grt::have_routes] } {
  utl::error FLW 969 "5_3_fillcell.odb holds no complete set of global route guides."
}
log_cmd global_route -start_incremental
est::set_parasitics_src global_routing
eco_mark incremental_start

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [eco_cell $inst]
}

repair_design_helper
eco_mark repair_design
repair_timing_helper -setup
eco_mark repair_setup
repair_timing_helper -hold
eco_mark repair_hold

# LEGALIZATION
# Only new and resized cells may move. Every other placed cell is locked for
# the placer and released afterwards. Where the new cells do not fit between
# locked ones, the placer runs again with every placed cell free, and the
# neighbours it moves are routed again with the rest.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells $name]
       && [dict get $cells $name] == [eco_cell $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set legal [expr { ![catch { log_cmd detailed_placement } message] }]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { !$legal } {
  utl::warn FLW 979 "Legalization around locked cells failed ($message), so unchanged cells may move too."
  log_cmd detailed_placement
}
check_placement -verbose
eco_mark placement

# CHANGED NETS
# Every signal wire is removed and the whole block is routed again from its
# guides. Routing only the changed nets around the old wires stopped in the
# router's connectivity check on 9,620 untouched nets, after it reported
# zero-length segments in the wires that it read back.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] || [dict get $cells $name] != [eco_cell $inst] } {
    incr changed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 970 "$changed cells changed or added, wires of $rerouted nets removed."

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL"
       && [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  utl::error FLW 971 "$unguided unrouted nets have no global route guides."
}
eco_mark incremental_end

# DETAILED ROUTE
# Same options as the route stage.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# The router can stop at pin access (DRT-1231) on a pin of a net that
# repair did not touch. That net loses its wires too, keeps its guides, and
# the route runs again.
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if { ![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == 3 } {
    utl::error FLW 972 "Detailed route failed on attempt $attempt: $message"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 973 "DRT-1231 names $pin, which is on no net."
    }
    set wire [[$iterm getNet] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    utl::warn FLW 974 "No access point on $pin: net [[$iterm getNet] getName] is routed again."
  }
}
if { ![design_is_routed] } {
  utl::error FLW 975 "Nets are left unrouted after the ECO route."
}
set route_markers [drt::detailed_route_num_drvs]
utl::info FLW 976 "ECO route left $route_markers DRC markers."
eco_mark detailed_route

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set floating 0
foreach inst [$block getInsts] {
  if { [dict exists $cells [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating
    }
  }
}
if { $floating > 0 } {
  utl::error FLW 977 "$floating supply pins of new cells are left unconnected."
}
eco_mark fill

# RESULT
# The database is written ahead of the extraction, which drops the
# router's patch wires from it.
log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
eco_mark write

eco_extract
eco_report after $before
eco_mark report_after
