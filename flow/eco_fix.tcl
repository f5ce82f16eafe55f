# Fix round of the ECO stage: threshold-voltage swaps on the ECO round's
# routed database, for the few misses that its route leaves. A swap keeps
# the cell's footprint and pin boxes, so no wire moves and the ECO round's
# extraction stays exact, and the round takes minutes where a touch-up
# round routes the whole block again for over an hour. On the seventh pass
# the ECO round left five slew pins on three nets (up to 349.9 ps against
# 320) and one removal check 0.25 ps short (runs/seventh_pass.rst).
#
# A slew pin's net gets its driver's SL twin. A hold miss gets the L twin of
# an SL cell on its data path, or else the SL twin of its endpoint register
# where that register's check time is the shorter. A swap stays only if the
# pin or endpoint gains and no floor is crossed: setup at each corner not
# below zero nor below where it was, hold not below where it was, and no
# slew or capacitance violator added. The extraction is then read again and
# the verdict of eco_verdict (flow/eco_round.tcl) is written: "clean" lets
# the block go on without a touch-up round.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

eco_load $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]
eco_read_spef $::env(RESULTS_DIR)/5_4_eco.spef
eco_constraints
set before [eco_report before {}]
eco_mark report_before

# FLOORS
set ::fix_floor {}
foreach corner $::env(CORNERS) {
  dict set ::fix_floor $corner setup [expr { min([sta::worst_slack -corner $corner -max], 0.0) }]
  dict set ::fix_floor $corner hold [sta::worst_slack -corner $corner -min]
}

proc fix_floors_kept { slew_count cap_count } {
  foreach corner $::env(CORNERS) {
    if { [sta::worst_slack -corner $corner -max] < [dict get $::fix_floor $corner setup]
         || [sta::worst_slack -corner $corner -min] < [dict get $::fix_floor $corner hold] } {
      return 0
    }
  }
  return [expr { [sta::max_slew_violation_count] <= $slew_count
                 && [sta::max_capacitance_violation_count] <= $cap_count }]
}

# Swaps inst to twin and keeps it if score (a command that returns a figure
# to raise) gains by more than 0.05 and the floors hold, with the slew and
# capacitance violator counts at most those given.
proc fix_try { inst twin score slew_count cap_count } {
  set master [$inst getMaster]
  set old [{*}$score]
  $inst swapMaster $twin
  set new [{*}$score]
  if { $new > $old + 0.05 && [fix_floors_kept $slew_count $cap_count] } {
    utl::info FLW 1040 [format "%s %s to %s: %.2f to %.2f." [$inst getName] [$master getName] \
                          [$twin getName] $old $new]
    lappend ::fix_swaps [list [$inst getName] [$master getName] [$twin getName] $old $new]
    return 1
  }
  $inst swapMaster $master
  return 0
}

set ::fix_swaps {}
set ::fix_left {}

# SLEW
# The violating pins of each corner, from the report that eco_violators
# parses in full; one driver per net.
proc fix_slew_nets { } {
  set block [ord::get_db_block]
  set nets {}
  foreach corner $::env(CORNERS) {
    lassign [eco_violators $corner max_slew] count worst text
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin] } {
        set objects [get_pins -quiet $pin]
        if { [llength $objects] == 0 } {
          set objects [get_ports -quiet $pin]
        }
        set net [expr { [llength $objects] == 1 ? [get_nets -quiet -of_objects $objects] : "" }]
        if { [llength $net] != 1 } {
          utl::error FLW 1041 "Slew violator $pin is not a pin on one net."
        }
        dict set nets [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# The worst slew slack over a net's pins at every corner, in ps, read from
# the violator report (zero where no pin of the net violates).
proc fix_net_slew_slack { net } {
  set pins {}
  foreach pin [eco_net_pins $net] {
    dict set pins [string map {"\\" ""} $pin] 1
  }
  set worst 0.0
  foreach corner $::env(CORNERS) {
    lassign [eco_violators $corner max_slew] count worst_slack text
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]
           && [dict exists $pins $pin] && $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

foreach net_name [fix_slew_nets] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    set twin [eco_vt_twin [$inst getMaster] L SL]
    if { $twin ne "" && ![$inst isFixed] } {
      fix_try $inst $twin [list fix_net_slew_slack $net] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
    }
  }
  set slack [fix_net_slew_slack $net]
  if { $slack < 0.0 } {
    lappend ::fix_left [format "slew on net %s %.2f ps" $net_name $slack]
  }
}
eco_mark slew

# HOLD
# The failing hold endpoints of a corner, worst first, by name: a path
# found before a swap is not read after it.
proc fix_hold_endpoints { corner } {
  return [lmap path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 \
                           -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    get_full_name [$path_end pin]
  }]
}

# A pin or port of the timer by its full name.
proc fix_timing_pin { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $name]
  }
  if { [llength $pins] != 1 } {
    utl::error FLW 1043 "$name is not one pin or port."
  }
  return $pins
}

proc fix_endpoint_hold { name } {
  return [get_property [fix_timing_pin $name] slack_min]
}

# The swaps to try on the worst hold path to an endpoint at a corner: the
# L twin of each SL cell that drives a data stage, endpoint first, then the
# SL twin of the endpoint's register.
proc fix_hold_candidates { endpoint corner } {
  set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to [fix_timing_pin $endpoint]] 0]
  set candidates {}
  foreach pin [[$path_end path] pins] {
    set iterm [eco_db_iterm $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] eq "CLOCK" } {
      break
    }
    if { [$mterm getIoType] eq "OUTPUT" } {
      set twin [eco_vt_twin [[$iterm getInst] getMaster] SL L]
      if { $twin ne "" } {
        lappend candidates [list [$iterm getInst] $twin]
      }
    }
  }
  set end_iterm [eco_db_iterm [fix_timing_pin $endpoint]]
  if { $end_iterm ne "NULL" } {
    set end_inst [$end_iterm getInst]
    set twin [eco_vt_twin [$end_inst getMaster] L SL]
    if { $twin ne "" } {
      lappend candidates [list $end_inst $twin]
    }
  }
  return $candidates
}

foreach corner $::env(CORNERS) {
  foreach endpoint [fix_hold_endpoints $corner] {
    if { [fix_endpoint_hold $endpoint] >= 0.0 } {
      continue
    }
    foreach candidate [fix_hold_candidates $endpoint $corner] {
      lassign $candidate inst twin
      if { [$inst isFixed] } {
        continue
      }
      fix_try $inst $twin [list fix_endpoint_hold $endpoint] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
      if { [fix_endpoint_hold $endpoint] >= 0.0 } {
        break
      }
    }
    if { [fix_endpoint_hold $endpoint] < 0.0 } {
      lappend ::fix_left [format "hold at %s %s %.2f ps" $corner $endpoint [fix_endpoint_hold $endpoint]]
    }
  }
}
eco_mark hold

utl::info FLW 1042 "[llength $::fix_swaps] cells swapped; left after the swaps in this session:\
  [expr { [llength $::fix_left] == 0 ? {none} : [join $::fix_left {; }] }]."
set file [open $::env(REPORTS_DIR)/5_5_eco_fix.tsv w]
puts $file "instance\tfrom\tto\tfigure before\tfigure after"
foreach swap $::fix_swaps {
  lassign $swap name from to old new
  puts $file [format "%s\t%s\t%s\t%.2f\t%.2f" $name $from $to $old $new]
}
close $file

# RESULT
# The verdict reads the extraction again, so that no swapped cell's nets
# keep figures that the swap may have dropped.
eco_read_spef $::env(RESULTS_DIR)/5_4_eco.spef
set after [eco_report after $before]
eco_verdict $after $::env(ECO_VERDICT)
eco_mark report_after

log_cmd write_db $::env(RESULTS_DIR)/5_5_eco_fix.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco_fix.sdc
eco_mark write
