# SCAN CHAINS
# Stitched once the cells have their global places, so chains follow them.
if { ![file exists $::env(KIENSA_SCAN_STITCH)] } {
  utl::error FLW 920 "Scan stitching script $::env(KIENSA_SCAN_STITCH) is missing."
}
source $::env(KIENSA_SCAN_STITCH)
estimate_parasitics -placement

# SUPPLIES OF NEW CELLS
# Port, fanout and scan buffers added since the floorplan join the grid here.
# Cells held dont-touch (the clock-out buffer) are released for the moment,
# because global_connect leaves their supply pins alone.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# PLACEMENT CHECKS
# Each check stops the flow, so CI fails on the first broken rule.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# Constraints: no unconstrained endpoint, unclocked register, loop or bad
# generated clock. check_setup only warns, so its report is read back. Every
# flop has two clocks by design (its own and scan_clk behind the test mux),
# so that check is left out.
set setup_report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  > $setup_report
set report_file [open $setup_report]
set findings [regexp -all -line {^Warning: } [read $report_file]]
close $report_file
if { $findings } {
  utl::error FLW 921 "check_setup reports $findings problems, listed in $setup_report."
}

# Macros: fixed, N or FN, on the site and M4 track grid, inside the core and
# apart from each other.
set grid_x [[[lindex [$block getRows] 0] getSite] getWidth]
set grid_y [kiensa_dbu 2.16]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    utl::error FLW 922 "Macro $name is not fixed."
  }
  if { [$inst getOrient] ni {R0 MY} } {
    utl::error FLW 923 "Macro $name is placed [$inst getOrient], not N or FN."
  }
  if { ([$box xMin] - [$core xMin]) % $grid_x || ([$box yMin] - [$core yMin]) % $grid_y } {
    utl::error FLW 924 "Macro $name is off the macro grid."
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 925 "Macro $name leaves the core."
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      utl::error FLW 926 "Macros [[lindex $macros $i] getName] and\
        [[lindex $macros $j] getName] overlap."
    }
  }
}

# Supplies: every supply pin on a net of its kind, and every grid whole.
# Cells are not legal yet, so the grid check covers the fixed instances
# (macros and taps) and the supply pins are checked by net alone.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $loose] } {
  utl::error FLW 927 "[llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]."
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    check_power_grid -net [$net getName] -floorplanning
  }
}

# Taps: no site further than 30 um from a tap in its own row.
set tap_reach [kiensa_dbu 30]
array unset taps_in_row
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    set box [$inst getBBox]
    lappend taps_in_row([$box yMin]) [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centres {}
  if { [info exists taps_in_row([$box yMin])] } {
    foreach x $taps_in_row([$box yMin]) {
      if { $x >= [$box xMin] && $x <= [$box xMax] } {
        lappend centres $x
      }
    }
  }
  set centres [lsort -integer $centres]
  if { ![llength $centres] } {
    utl::error FLW 928 "Row [$row getName] has no tap cell."
  }
  set gaps [list [expr { [lindex $centres 0] - [$box xMin] }] \
    [expr { [$box xMax] - [lindex $centres end] }]]
  for { set i 1 } { $i < [llength $centres] } { incr i } {
    lappend gaps [expr { ([lindex $centres $i] - [lindex $centres [expr { $i - 1 }]]) / 2 }]
  }
  if { [tcl::mathfunc::max {*}$gaps] > $tap_reach } {
    utl::error FLW 929 "Row [$row getName] has sites more than 30 um from a tap."
  }
}

utl::info FLW 930 "Placement checks passed."
