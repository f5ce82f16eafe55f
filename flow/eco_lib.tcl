# Procedures shared by the two sessions of the ECO stage: eco_extract.tcl,
# which extracts a database and reports its timing, and eco.tcl, which
# repairs and routes. Extraction runs in a session of its own because it
# rewrites the wires that it reads: a database written after it had lost
# the router's patch wires, and the router read zero-length segments back
# from it.

proc eco_mark { step } {
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak
  close $status
  set seconds [expr { [clock seconds] - $::eco_start }]
  utl::info FLW 960 "ECO step $step done at $seconds s, peak memory [expr { $peak / 1024 }] MB."
}

# Liberty of both corners, the database, the platform's derates and layer
# parasitics, and the cells that repair may not use.
proc eco_load { odb } {
  set ::eco_start [clock seconds]
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  log_cmd read_db $odb
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(LAYER_PARASITICS_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  set_thread_count $::env(NUM_CORES)
  eco_mark load
}

# Reads one SPEF for every corner. Drivers without parasitics are allowed
# only where their net has no load.
proc eco_read_spef { spef } {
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
        utl::error FLW 962 "$count drivers are partly without parasitics in $spef."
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
      utl::error FLW 965 "Net [$net getName] has loads but no parasitics in $spef."
    }
    incr floating
  }
  if { [llength $kinds] != 2 } {
    utl::error FLW 978 "The parasitic annotation report has no driver counts."
  }
  utl::info FLW 966 "Every loaded net has parasitics; $floating drivers have no load."
}

# The flow SDC and the ECO's additions to it. Port budgets count from the
# mean arrival of the routed tree, so they are read with the tree marked as
# built and the parasitics in place.
proc eco_constraints { } {
  set ::clock_tree_built 1
  read_sdc $::env(KIENSA_SDC)
  read_sdc $::env(KIENSA_ECO_SDC)
  set_propagated_clock [all_clocks]
  set clock_pins [llength [all_registers -clock clk_core -clock_pins]]
  if { $clock_pins < 10000 } {
    utl::error FLW 968 "Only $clock_pins register clock pins see clk_core on the routed tree."
  }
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

# Writes 5_4_eco_STAGE.rpt: the summary per corner beside the one before
# repair when it is given, the worst twenty paths of each group, the worst
# path in full, and the slew and capacitance violators.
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
  puts $file "ECO timing $stage repair, extracted parasitics, flow SDC and ECO additions"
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

# The twin of a cell in another threshold-voltage flavour (suffix _L, _SL),
# with the same size and pin boxes, or "" where there is none. A swap to it
# moves no wire, so an extraction of the routed block stays exact.
proc eco_vt_twin { master from to } {
  set name [$master getName]
  if { ![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" twin_name] } {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin == "NULL" || [$twin getWidth] != [$master getWidth]
       || [$twin getHeight] != [$master getHeight] } {
    return ""
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if { $other == "NULL" } {
      return ""
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if { [$box $side] != [$other_box $side] } {
        return ""
      }
    }
  }
  return $twin
}

# The cell pin of a timing pin, or NULL for a port. Names go through the
# timer: the database keeps the escapes of bracketed names
# (g_ring\[2\].u_ring...), which reports and get_full_name drop.
proc eco_db_iterm { pin } {
  if { [catch { sta::sta_to_db_pin $pin } iterm] || $iterm eq "" } {
    return NULL
  }
  return $iterm
}
