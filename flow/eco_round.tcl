# Steiner estimates of signal wires scaled so that they match extraction.
# The ECO round took the factors from the third pass's failing paths
# (median load 1.04 times, 1.08 over 10 fF, median wire delay 1.19 times)
# and applies them to the layers of its global route estimates.
proc eco_scale_wire { resistance_scale capacitance_scale } {
  foreach scene [sta::scenes] {
    set resistance [est::wire_signal_resistance $scene]
    set capacitance [est::wire_signal_capacitance $scene]
    set_wire_rc -signal -corner $scene \
      -resistance [expr { $resistance * $resistance_scale / 1e9 }] \
      -capacitance [expr { $capacitance * $capacitance_scale * 1e9 }]
    set ratio_r [expr { [est::wire_signal_resistance $scene] / $resistance }]
    set ratio_c [expr { [est::wire_signal_capacitance $scene] / $capacitance }]
    if { abs($ratio_r - $resistance_scale) > 1e-6 || abs($ratio_c - $capacitance_scale) > 1e-6 } {
      utl::error FLW 982 "Signal wire estimate at $scene scaled by $ratio_r and $ratio_c,\
        not $resistance_scale and $capacitance_scale."
    }
  }
}

proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Each signal net's pins and each cell's master, place and orientation,
# kept in ::eco_nets and ::eco_cells to find later what repair changed.
proc eco_snapshot { } {
  set ::eco_nets {}
  set ::eco_cells {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set ::eco_nets [$net getName] [eco_net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [eco_cell $inst]
  }
}

# Runs a repair step. Repair can stop with RSZ-0074 where the global route
# kept for a net reaches fewer pins than the net has (fourth pass, net
# fanout__014819__0_2_out, 8 of 9). That net is held with dont_touch and the
# step runs again. Held nets are listed in ::eco_held_nets.
set ::eco_held_nets {}
proc eco_repair { step args } {
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { $step {*}$args } message]
    set text [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $text -> name]
         || $attempt == 20 } {
      utl::error FLW 983 "$step $args failed on attempt $attempt: $message"
    }
    set net [get_nets -quiet $name]
    if { [llength $net] != 1 || $name in $::eco_held_nets } {
      utl::error FLW 984 "RSZ-0074 names net $name, which cannot be held."
    }
    set_dont_touch $net
    lappend ::eco_held_nets $name
    utl::warn FLW 985 "Net $name has an incomplete global route; held and $step run again."
  }
}

proc eco_release_held { } {
  foreach name $::eco_held_nets {
    unset_dont_touch [get_nets $name]
  }
  utl::info FLW 986 "[llength $::eco_held_nets] nets held during repair: $::eco_held_nets"
}

# Only new and resized cells may move: every other placed cell is locked for
# the placer and released afterwards. Where the new cells do not fit between
# locked ones, the placer runs again with every placed cell free.
proc eco_legalize { } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $::eco_cells $name]
         && [dict get $::eco_cells $name] == [eco_cell $inst] } {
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
}

# The signal nets that repair or legalization changed: new nets, nets whose
# pins changed, and nets on a cell that is new, resized or moved.
proc eco_touched_nets { } {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_cells $name] || [dict get $::eco_cells $name] != [eco_cell $inst] } {
      dict set changed $name 1
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set hit [expr { ![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] != [eco_net_pins $net] }]
    if { !$hit } {
      foreach iterm [$net getITerms] {
        if { [dict exists $changed [[$iterm getInst] getName]] } {
          set hit 1
          break
        }
      }
    }
    if { $hit } {
      lappend touched $net
    }
  }
  utl::info FLW 970 "[dict size $changed] cells changed or added, [llength $touched] nets changed or touch them."
  return $touched
}

proc eco_clock_top { net } {
  set rule [$net getNonDefaultRule]
  return [expr { $rule ne "NULL" && [$rule getName] eq "clock_top" }]
}

# Removes the wires of the given nets and returns how many lost them. Nets
# of the clock_top rule keep their wires and guides: the top level was
# routed and balanced before the local trees, and a new route on the
# router's choice of tracks would move the balance measured on it.
proc eco_remove_wires { nets } {
  set removed 0
  foreach net $nets {
    if { [$net getWire] ne "NULL" && ![eco_clock_top $net] } {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

# Every signal net but the clock_top ones loses its wires, so that the
# block is routed again from its guides. A clock_top net that repair or
# legalization changed would no longer meet its kept wire, so it stops the
# session.
proc eco_unroute { } {
  foreach net [eco_touched_nets] {
    if { [eco_clock_top $net] } {
      utl::error FLW 1034 "clock_top net [$net getName] was changed by repair or legalization\
        and no longer meets its kept wire."
    }
  }
  set signal_nets {}
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      lappend signal_nets $net
      incr kept [eco_clock_top $net]
    }
  }
  set removed [eco_remove_wires $signal_nets]
  utl::info FLW 989 "Wires of $removed signal nets removed; $kept clock_top nets keep theirs."
}

# Every unrouted net with pins on both ends must have guides.
proc eco_check_guides { } {
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL"
         && [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0 } {
      incr unguided
    }
  }
  if { $unguided > 0 } {
    utl::error FLW 971 "$unguided unrouted nets have no global route guides."
  }
}

# A net that reaches a clock pin.
proc eco_clock_net { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# The signal nets that DRC markers in a router report name, and the signal
# nets of every cell within margin_um of a marker, whose pins the router
# reaches through the marker's area. Clock nets count only where a marker
# names them, so that the tree's routes stay as they are.
proc eco_marker_nets { drc_report margin_um } {
  set block [ord::get_db_block]
  set file [open $drc_report]
  set text [read $file]
  close $file
  set names {}
  set boxes {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          dict set names $name 1
        }
      }
    } elseif { [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer} \
                  $line -> x1 y1 x2 y2] } {
      lappend boxes [list [expr { $x1 - $margin_um }] [expr { $y1 - $margin_um }] \
                          [expr { $x2 + $margin_um }] [expr { $y2 + $margin_um }]]
    } elseif { ![regexp {^\s*$|^violation type:|^\s*comment:|^\s*layer} $line] } {
      utl::error FLW 995 "Unparsed line in $drc_report: $line"
    }
  }
  if { [llength $boxes] == 0 } {
    utl::error FLW 996 "No marker found in $drc_report."
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x1 [kiensa_um [$box xMin]]
    set y1 [kiensa_um [$box yMin]]
    set x2 [kiensa_um [$box xMax]]
    set y2 [kiensa_um [$box yMax]]
    foreach marker $boxes {
      lassign $marker mx1 my1 mx2 my2
      if { $x1 <= $mx2 && $x2 >= $mx1 && $y1 <= $my2 && $y2 >= $my1 } {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![eco_clock_net $net] } {
            dict set names [$net getName] 1
          }
        }
        break
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      # The report may write a name with or without the escapes of the database.
      set net [$block findNet [string map {"\\" ""} $name]]
    }
    if { $net eq "NULL" } {
      utl::error FLW 997 "$drc_report names net $name, which is not in the database."
    }
    if { ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return [list [llength $boxes] $nets]
}

# Detailed route with the route stage's options, the markers written to
# drc_report, in at most the given number of routes. The router can stop
# at pin access (DRT-1231) on a pin of a net that repair did not touch:
# that net loses its wires too, keeps its guides, and the route runs again.
# Around the kept wires the router can also end with markers that its
# iterations do not clear (fifth pass touch-up: 49 markers, shorts and
# spacing between new nets, kept nets and the rails, left for 55
# iterations). With clear_markers set, the nets that the markers name, and
# those of the cells within 0.5 um of them, then lose their wires, and the
# route runs again. Any marker left after the last route, or after the
# first one without clear_markers, stops the session.
proc eco_detailed_route { drc_report routes clear_markers } {
  set block [ord::get_db_block]
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -output_drc $drc_report -verbose 1
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { log_cmd detailed_route {*}$route_args } message]
    set route_log [utl::teeStringEnd]
    if { $failed } {
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
      if { ![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == $routes } {
        utl::error FLW 972 "Detailed route failed on attempt $attempt: $message"
      }
      foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
          utl::error FLW 973 "DRT-1231 names $pin, which is on no net."
        }
        set net [$iterm getNet]
        if { [eco_clock_top $net] } {
          utl::error FLW 1035 "DRT-1231 names $pin on clock_top net [$net getName], which keeps its wires."
        }
        eco_remove_wires [list $net]
        utl::warn FLW 974 "No access point on $pin: net [$net getName] is routed again."
      }
      continue
    }
    if { ![design_is_routed] } {
      utl::error FLW 975 "Nets are left unrouted after the ECO route."
    }
    set markers [drt::detailed_route_num_drvs]
    if { $markers == 0 } {
      return
    }
    if { !$clear_markers || $attempt == $routes } {
      utl::error FLW 976 "ECO route left $markers DRC markers after route $attempt."
    }
    file copy -force $drc_report $drc_report.$attempt
    lassign [eco_marker_nets $drc_report 0.5] boxes nets
    set removed [eco_remove_wires $nets]
    utl::warn FLW 998 "Route $attempt left $markers markers ($boxes in the report): wires of $removed nets\
      around them removed, and the route runs again."
  }
}

# Fill, supplies, and a check that every new cell's supply pins joined.
proc eco_fill { } {
  set block [ord::get_db_block]
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  set floating 0
  foreach inst [$block getInsts] {
    if { [dict exists $::eco_cells [$inst getName]] } {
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
}

# The lead of a register's clock pin on the mean clock arrival of all
# registers, in ps at each corner, as the port budgets and sign-off's port
# skew read them (midway between early and late latency, macros left out).
proc eco_clock_lead { pin_name clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
  set leads {}
  dict for {corner mean} $means {
    if { ![dict exists $times $clock $corner] } {
      utl::error FLW 990 "$pin_name has no $clock latency at $corner."
    }
    dict set leads $corner [expr { [sta::time_sta_ui $mean] - [sta::time_sta_ui [dict get $times $clock $corner]] }]
  }
  return $leads
}

# Delays one register's clock by a buffer ahead of its clock pin when the
# pin leads the mean by more than limit_ps at some corner. Each master in
# turn drives the pin, and the one whose lead at the first corner comes
# nearest target_ps, with every corner inside limit_ps, stays. The buffer
# stands beside the register until legalization.
proc eco_delay_clock_pin { pin_name clock target_ps limit_ps masters } {
  set block [ord::get_db_block]
  set leads [eco_clock_lead $pin_name $clock]
  set report [lmap {corner lead} $leads { format "%s %.1f ps" $corner $lead }]
  set worst [tcl::mathfunc::max {*}[lmap {corner lead} $leads { expr { abs($lead) } }]]
  if { $worst <= $limit_ps } {
    utl::info FLW 991 "$pin_name leads the mean $clock arrival by [join $report {, }]; no buffer."
    return
  }
  report_checks -from [get_pins $pin_name] -path_delay max -format end -group_path_count 5
  set iterm [$block findITerm $pin_name]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set name eco_clkbuf_[string map {. _ / _} [$inst getName]]
  insert_buffer -buffer_cell [lindex $masters 0] -net [$net getName] -load_pins [get_pins $pin_name] \
    -buffer_name $name -net_name ${name}_net
  # With one load pin, insert_buffer may name the buffer itself.
  set new_net [$iterm getNet]
  set buffer [[$new_net getFirstOutput] getInst]
  set name [$buffer getName]
  $new_net setSigType CLOCK
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED

  set best ""
  foreach master $masters {
    replace_cell $name $master
    foreach changed [list $net $new_net] {
      est::estimate_parasitic_net [get_nets [$changed getName]]
    }
    set leads [eco_clock_lead $pin_name $clock]
    set worst [tcl::mathfunc::max {*}[lmap {corner lead} $leads { expr { abs($lead) } }]]
    set error [expr { abs([dict get $leads [lindex $::env(CORNERS) 0]] - $target_ps) }]
    utl::info FLW 992 "$pin_name behind $master: lead [join [lmap {corner lead} $leads { format "%s %.1f ps" $corner $lead }] {, }]."
    if { $worst <= $limit_ps && ($best eq "" || $error < [lindex $best 1]) } {
      set best [list $master $error]
    }
  }
  if { $best eq "" } {
    utl::error FLW 993 "No buffer in $masters brings $pin_name within $limit_ps ps of the mean $clock arrival."
  }
  replace_cell $name [lindex $best 0]
  foreach changed [list $net $new_net] {
    est::estimate_parasitic_net [get_nets [$changed getName]]
  }
  set leads [eco_clock_lead $pin_name $clock]
  report_checks -from [get_pins $pin_name] -path_delay max -format end -group_path_count 5
  utl::info FLW 994 "$pin_name: [lindex $best 0] ahead of it, lead\
    [join [lmap {corner lead} $leads { format "%s %.1f ps" $corner $lead }] {, }] (was [join $report {, }])."
}

# Whether a routed and extracted round leaves anything for another round:
# setup below -10 ps or hold below zero at either corner (flow SDC and ECO
# additions), any slew or capacitance violator, or the core reset
# synchronizer's clock more than 40 ps off the registers' mean. Setup
# misses down to -10 ps are left to the threshold-voltage swaps after the
# rounds, which took the sixth pass from -1.9 to +16.5 ps without a route.
# Writes "clean" or "again" on the first line of the file and one line for
# each reason after it.
proc eco_verdict { summary file_name } {
  set reasons {}
  foreach corner $::env(CORNERS) {
    foreach {key floor} {setup_wns -10.0 hold_wns 0.0} {
      set value [dict get $summary $corner $key]
      if { $value < $floor } {
        lappend reasons "$corner $key $value ps"
      }
    }
    foreach check {max_slew max_capacitance} {
      set count [dict get $summary $corner $check]
      if { $count > 0 } {
        lappend reasons "$corner $check violators $count"
      }
    }
  }
  dict for {corner lead} [eco_clock_lead u_clkrst.u_rst_core.u_stage2/CLK clk_core] {
    if { abs($lead) > 40.0 } {
      lappend reasons [format "%s core reset synchronizer lead %.1f ps" $corner $lead]
    }
  }
  set file [open $file_name w]
  puts $file [expr { [llength $reasons] == 0 ? "clean" : "again" }]
  foreach reason $reasons {
    puts $file $reason
  }
  close $file
  utl::info FLW 1036 "Verdict after the round: [expr { [llength $reasons] == 0 ? {clean} : [join $reasons {; }] }]."
}

proc eco_estimate_nets { nets } {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

# Clock nets that an input pin of the clock tree may move to, best first:
# free-running tree nets of the same clocks within reach_um, not the top
# level's clock_top nets, which keep their wires, nor balance or SRAM clock
# buffers' nets. They are ranked by how near the driver's arrival and
# 0.3 ps a micron of wire come to shifting the pin's arrival by shift_ps.
proc eco_clock_candidates { iterm shift_ps reach_um } {
  set block [ord::get_db_block]
  set reach [kiensa_dbu $reach_um]
  set home [$iterm getNet]
  set arrival_now [kiensa_arrival $iterm]
  set clocks [lsort [lmap clock [get_property [kiensa_pin $iterm] clocks] { get_name $clock }]]
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set ranked {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || $net eq $home || [eco_clock_top $net] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set driver_inst [$driver getInst]
    if { ![regexp {^(clkbuf|delaybuf)_} [$driver_inst getName]]
         || [regexp {^clkbuf_(sram|balance)_} [$driver_inst getName]] || ![kiensa_free_running $net] } {
      continue
    }
    lassign [$driver_inst getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance > $reach } {
      continue
    }
    set driver_pin [kiensa_pin $driver]
    if { [lsort [lmap clock [get_property $driver_pin clocks] { get_name $clock }]] ne $clocks } {
      continue
    }
    set shift [expr { [get_property $driver_pin arrival_max_rise] + 0.3 * [kiensa_um $distance] - $arrival_now }]
    lappend ranked [list [expr { abs($shift - $shift_ps) }] $net]
  }
  return [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
}

# The core reset synchronizer's clock pin, when it leads the registers' mean
# by less than low_ps at the slow corner, moves to the nearby tree net whose
# trial estimate comes nearest target_ps with every corner within limit_ps.
# A lead that is too large is taken by eco_delay_clock_pin.
proc eco_advance_clock_pin { pin_name clock target_ps low_ps limit_ps reach_um } {
  set block [ord::get_db_block]
  set slow [lindex $::env(CORNERS) 0]
  set iterm [$block findITerm $pin_name]
  set home [$iterm getNet]
  set leads [eco_clock_lead $pin_name $clock]
  set report [join [lmap {corner lead} $leads { format "%s %.1f ps" $corner $lead }] {, }]
  set lead [dict get $leads $slow]
  if { $lead >= $low_ps } {
    utl::info FLW 1076 "$pin_name leads the mean $clock arrival by $report; kept on [$home getName]."
    return
  }
  set best $home
  set best_error [expr { abs($lead - $target_ps) }]
  foreach net [lrange [eco_clock_candidates $iterm [expr { $lead - $target_ps }] $reach_um] 0 3] {
    kiensa_reconnect $iterm $net
    eco_estimate_nets [list $home $net]
    set trial [eco_clock_lead $pin_name $clock]
    set worst [tcl::mathfunc::max {*}[lmap {corner value} $trial { expr { abs($value) } }]]
    set error [expr { abs([dict get $trial $slow] - $target_ps) }]
    utl::info FLW 1077 "$pin_name on [$net getName]: lead\
      [join [lmap {corner value} $trial { format "%s %.1f ps" $corner $value }] {, }]."
    if { $worst <= $limit_ps && $error < $best_error } {
      set best $net
      set best_error $error
    }
    kiensa_reconnect $iterm $home
    eco_estimate_nets [list $home $net]
  }
  if { $best ne $home } {
    kiensa_reconnect $iterm $best
    eco_estimate_nets [list $home $best]
  }
  set leads [eco_clock_lead $pin_name $clock]
  utl::info FLW 1078 "$pin_name from [$home getName] to [$best getName]: lead\
    [join [lmap {corner value} $leads { format "%s %.1f ps" $corner $value }] {, }] (was $report)."
}

# CLOCK SINK SLEW
# Sign-off holds every clock pin to 60 ps of slew at TT. On the seventh pass
# 24 pins missed it (up to 75.5 ps), on three builder nets: a leaf of tap 7
# whose 32 sinks straddle rings 1 and 3 (77.9 ps at SS extracted), a leaf of
# tap 2 (64.3 ps) and the tap 2 net that carries the core reset
# synchronizer (81.0 ps); SS read within 3 ps of TT on those pins. Repair
# leaves clock nets alone, so the ECO round splits such a net itself.

# The clock nets with at least min_sinks loads of which some register clock
# pin reads over limit_ps of slew on the extraction, worst first, as
# {net slew} pairs. clock_top nets keep their wires, so they and the nets
# that hang on them are left out, as are nets whose driver has no input A.
proc eco_clock_slew_nets { limit_ps min_sinks } {
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $limit_ps } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set name [$net getName]
    if { ![dict exists $worst $name] || [dict get $worst $name] < $slew } {
      dict set worst $name $slew
    }
  }
  set nets {}
  dict for {name slew} $worst {
    set net [[ord::get_db_block] findNet $name]
    set loads [expr { [$net getITermCount] - 1 }]
    set driver [$net getFirstOutput]
    set input [expr { $driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A] }]
    set parent [expr { $input eq "NULL" ? "NULL" : [$input getNet] }]
    if { [eco_clock_top $net] || $loads < $min_sinks || $parent eq "NULL" || [eco_clock_top $parent] } {
      utl::info FLW 1044 [format "Clock net %s: %.1f ps at a sink, %d loads; not split." $name $slew $loads]
      continue
    }
    lappend nets [list $net $slew]
  }
  return [lsort -real -decreasing -index 1 $nets]
}

# Splits a clock net in two at the median of its loads along its longer
# side: a copy of its driver, fed from the driver's own input net and placed
# at the centre of its half, takes the far half of the loads on a new net.
# Both halves keep the same depth, so the split moves their arrival only by
# the lighter load. The driver's input net must not be a clock_top net.
proc eco_split_clock_net { net } {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    utl::error FLW 1045 "[$inst getName] has no input A on a net; [$net getName] cannot be split."
  }
  set parent [$input getNet]
  if { [eco_clock_top $parent] } {
    utl::error FLW 1046 "[$net getName] hangs on clock_top net [$parent getName], which keeps its wires."
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend loads [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $span_x >= $span_y ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  lassign [$inst getLocation] driver_x driver_y
  # The half farther from the driver moves to the copy.
  set first [lrange $sorted 0 [expr { $half - 1 }]]
  set second [lrange $sorted $half end]
  set position [expr { $axis == 1 ? $driver_x : $driver_y }]
  set moved [expr { abs([lindex $second 0 $axis] - $position) > abs([lindex $first end $axis] - $position)
                    ? $second : $first }]
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  # A core clock net's copy keeps the _clk_core ending that the clock
  # steps and make clock-tree select by.
  set name [$net getName]
  if { [regsub {_clk_core$} $name {_split_clk_core} copy_name] == 0 } {
    set copy_name ${name}_split
  }
  set copy [odb::dbInst_create $block [$inst getMaster] [string map {clknet_ clkbuf_} $copy_name]]
  set copy_net [odb::dbNet_create $block $copy_name]
  $copy_net setSigType CLOCK
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    $copy_net setNonDefaultRule $rule
  }
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach load $moved {
    set iterm [lindex $load 0]
    set load_inst [$iterm getInst]
    set kept [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $copy_net
    $load_inst setDoNotTouch $kept
  }
  set master [$inst getMaster]
  $copy setLocation [expr { $sum_x / [llength $moved] - [$master getWidth] / 2 }] \
    [expr { $sum_y / [llength $moved] - [$master getHeight] / 2 }]
  $copy setPlacementStatus PLACED
  $copy setDoNotTouch [$inst isDoNotTouch]
  global_connect
  utl::info FLW 1047 "[$net getName]: [llength $moved] of [llength $loads] loads moved to\
    [$copy getName] on [$copy_net getName]."
}

# KEEP-OUTS BESIDE THE KEPT WIDE WIRES
# The tech LEF's spacing table asks 0.072 um between a wire 0.033 um or
# wider and any other on M6 and M7. Routing the whole block at once, the
# router keeps it: the seventh pass's detailed route has no signal wire
# nearer than that to a clock_top wire. Routing around the kept clock_top
# wires, it does not: after the ECO round, sign-off's routing check found
# 92 signal wires 0.032 um from them on M6, on the track next but one. So
# for the ECO rounds' routes every wide segment gets obstructions 0.032 um
# wide, 0.072 um off each side and end, which close the two nearest tracks
# on each side to other nets and themselves keep the table's spacing from
# the wire. One that would meet another clock_top shape is left out. They
# are removed before the database is written.
proc eco_wide_keepouts { } {
  set block [ord::get_db_block]
  set gap [kiensa_dbu 0.072]
  set strip [kiensa_dbu 0.032]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set wide {}
  foreach net [$block getNets] {
    if { ![eco_clock_top $net] || [$net getWire] eq "NULL" } {
      continue
    }
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          continue
        }
        set layer [$shape getTechLayer]
        if { [$layer getName] ni {M6 M7} } {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { min([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1]) < [kiensa_dbu 0.033] } {
          continue
        }
        lappend wide [list $layer {*}$box]
      }
    }
  }
  set ::eco_keepouts {}
  foreach entry $wide {
    lassign $entry layer x1 y1 x2 y2
    set reach [expr { $gap + $strip }]
    set strips [list \
      [list [expr { $x1 - $reach }] [expr { $y2 + $gap }] [expr { $x2 + $reach }] [expr { $y2 + $reach }]] \
      [list [expr { $x1 - $reach }] [expr { $y1 - $reach }] [expr { $x2 + $reach }] [expr { $y1 - $gap }]] \
      [list [expr { $x2 + $gap }] [expr { $y1 - $gap }] [expr { $x2 + $reach }] [expr { $y2 + $gap }]] \
      [list [expr { $x1 - $reach }] [expr { $y1 - $gap }] [expr { $x1 - $gap }] [expr { $y2 + $gap }]]]
    foreach box $strips {
      lassign $box a1 b1 a2 b2
      set clear 1
      foreach other $wide {
        lassign $other other_layer c1 d1 c2 d2
        if { $other_layer eq $layer && $a1 < $c2 + $gap && $c1 < $a2 + $gap
             && $b1 < $d2 + $gap && $d1 < $b2 + $gap } {
          set clear 0
          break
        }
      }
      if { $clear } {
        lappend ::eco_keepouts [odb::dbObstruction_create $block $layer $a1 $b1 $a2 $b2]
      }
    }
  }
  utl::info FLW 1049 "[llength $::eco_keepouts] keep-outs beside [llength $wide] wide clock_top segments on M6 and M7."
}

proc eco_remove_keepouts { } {
  foreach obstruction $::eco_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 1050 "[llength $::eco_keepouts] keep-outs removed."
  set ::eco_keepouts {}
}
