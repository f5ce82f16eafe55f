# Last round of the ECO stage: threshold-voltage swaps on the touch-up's
# routed database. Each round routes the whole block again, and its result
# moves off the estimates that its repair met, by up to 25 ps on one path
# of the sixth pass. A swap from the L to the SL flavour of a cell keeps
# its footprint and pin shapes, so no wire moves and the touch-up's
# extraction stays exact: the slack read here is the one sign-off reads.
# Only cells that drive a stage of a path below the setup target are
# swapped, one at a time, and a swap stays only if it improves that path
# and leaves hold, slew and capacitance no worse than their floors.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]

eco_load $::env(RESULTS_DIR)/5_5_eco_touch.odb
set block [ord::get_db_block]
eco_read_spef $::env(RESULTS_DIR)/5_5_eco_touch.spef
eco_constraints
set before [eco_report before {}]
eco_mark report_before

set slow [lindex $::env(CORNERS) 0]
set setup_target 10.0
set max_swaps 300

# HOLD FLOOR
# The touch-up repaired hold to a 15 ps margin on estimates. A swap may
# take the worst hold slack of a corner down to 5 ps, never below, and
# never below what it was if it was less.
set ::hold_floor {}
foreach corner $::env(CORNERS) {
  set wns [sta::worst_slack -corner $corner -min]
  dict set ::hold_floor $corner [expr { min($wns, 5.0) }]
}
set ::slew_floor [sta::max_slew_violation_count]
set ::cap_floor [sta::max_capacitance_violation_count]

# The cells that drive the data stages of the worst setup path at SS,
# endpoint first, and the endpoint. The walk stops at the launching
# register's clock pin.
proc swap_worst_path { corner } {
  set block [ord::get_db_block]
  set end [lindex [find_timing_paths -path_delay max -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  set slack [sta::time_sta_ui [$end slack]]
  set endpoint [get_full_name [$end pin]]
  set cells {}
  foreach pin [[$end path] pins] {
    set iterm [eco_db_iterm $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] == "CLOCK" } {
      break
    }
    if { [$mterm getIoType] == "OUTPUT" } {
      lappend cells [$iterm getInst]
    }
  }
  return [list $slack $endpoint $cells]
}

proc swap_endpoint_slack { endpoint } {
  return [get_property [get_pins $endpoint] slack_max]
}

proc swap_floors_kept { } {
  foreach corner $::env(CORNERS) {
    if { [sta::worst_slack -corner $corner -min] < [dict get $::hold_floor $corner] } {
      return 0
    }
  }
  return [expr { [sta::max_slew_violation_count] <= $::slew_floor
                 && [sta::max_capacitance_violation_count] <= $::cap_floor }]
}

# SWAPS
set swaps {}
set tried {}
set stuck ""
while { [llength $swaps] < $max_swaps } {
  lassign [swap_worst_path $slow] slack endpoint cells
  if { $slack >= $setup_target } {
    break
  }
  set kept 0
  foreach inst $cells {
    set name [$inst getName]
    if { [dict exists $tried $name] } {
      continue
    }
    dict set tried $name 1
    set master [$inst getMaster]
    set twin [eco_vt_twin $master L SL]
    if { $twin == "" || [$inst isFixed] } {
      continue
    }
    set old [swap_endpoint_slack $endpoint]
    $inst swapMaster $twin
    set new [swap_endpoint_slack $endpoint]
    if { $new > $old + 0.05 && [swap_floors_kept] } {
      lappend swaps [list $name [$master getName] [$twin getName] $endpoint $old $new]
      utl::info FLW 950 [format "%s %s to %s: %s %.1f to %.1f ps." $name [$master getName] \
                           [$twin getName] $endpoint $old $new]
      incr kept
      if { $new >= $setup_target } {
        break
      }
    } else {
      $inst swapMaster $master
    }
  }
  if { $kept == 0 } {
    set stuck $endpoint
    break
  }
}
eco_mark swaps

set wns [sta::worst_slack -corner $slow -max]
utl::info FLW 951 [format "%d cells swapped to SL; setup WNS at %s %.1f ps." [llength $swaps] $slow $wns]
if { $stuck != "" } {
  utl::warn FLW 952 [format "No swap on the path to %s improves it; it ends at %.1f ps." $stuck \
                       [swap_endpoint_slack $stuck]]
}
if { [llength $swaps] >= $max_swaps } {
  utl::warn FLW 953 "The swaps stopped at $max_swaps cells."
}

set file [open $::env(REPORTS_DIR)/5_6_eco_swap.tsv w]
puts $file "instance\tfrom\tto\tendpoint\tslack before (ps)\tslack after (ps)"
foreach swap $swaps {
  lassign $swap name from to endpoint old new
  puts $file [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $name $from $to $endpoint $old $new]
}
close $file

# The report reads the extraction again, so that no swapped cell's nets
# keep figures that the swap may have dropped.
eco_read_spef $::env(RESULTS_DIR)/5_5_eco_touch.spef
utl::info FLW 954 [format "Setup WNS at %s %.1f ps with the extraction read again." $slow \
                     [sta::worst_slack -corner $slow -max]]
eco_report after $before
eco_mark report_after

log_cmd write_db $::env(RESULTS_DIR)/5_6_eco_swap.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_eco_swap.sdc
eco_mark write
