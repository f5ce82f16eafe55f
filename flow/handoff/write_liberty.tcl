source [file join [file dirname [info script]] corners.tcl]
handoff_require {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIB_RAW HANDOFF_FORWARD HANDOFF_FLAT}
set corner $::env(HANDOFF_CORNER)

# Arrival of a clock at a pin, from the clock's edge, in ps.
proc clock_arrival_ps {pin clock_name transition side} {
  set clock [sta::find_clock $clock_name]
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock_name} {
      continue
    }
    set found [expr {1e12 * ([$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]])}]
  }
  $paths finish
  if {$found eq ""} {
    error "no $clock_name $transition arrival at [get_full_name $pin]"
  }
  return $found
}

# The arcs of a model that write_timing_model wrote, as {pin related_pin
# timing_type}. The tool writes one statement a line.
proc model_arcs {path} {
  set arcs {}
  set pin ""
  set related ""
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set related ""
      continue
    }
    regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
    if {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> type]} {
      lappend arcs [list $pin $related $type]
    }
  }
  close $stream
  return $arcs
}

# Slack in ps of each path end that find_timing_paths returns, by endpoint
# name. Each end is read at once, as the next search frees it.
proc slacks_by_endpoint {args} {
  set found {}
  foreach end [find_timing_paths {*}$args] {
    dict set found [get_full_name [get_property $end endpoint]] [expr {1e12 * [$end slack]}]
  }
  return $found
}

# Slack in ps of the worst path end, or nothing if there is none.
proc worst_slack_ps {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

# DESIGN, ONE CORNER
# Only this corner's Liberty is loaded. With a second corner the model would
# take its clock-to-output from the slower one.
read_db $::env(HANDOFF_ODB)
handoff_read_liberty $corner
read_spef $::env(HANDOFF_SPEF)

# FUNCTION MODE WITHOUT PORT DRIVER, LOAD AND BUDGETS
# write_timing_model adds the delay of the SDC's driving cell to every input
# arc, and the chip's own driver would then be counted twice. Its output
# tables add the top level's load to a clock-to-output that already holds the
# SDC's 10 fF, and a later set_load 0 did not reach that clock-to-output in
# this OpenROAD. Both commands are therefore switched off while the SDC is
# read, and the loads are kept aside for the forwarded clock below. The port
# budgets are switched off too: write_timing_model sets them aside anyway,
# and the flat measurement below gives the ports budgets of its own. With the
# SDC's budgets in place, replacing one taken against a reference pin made
# the next timing update of this OpenROAD stop on signal 11.
set port_loads {}
set sdc_off {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $sdc_off {
  rename $command handoff_$command
  proc $command {args} {}
}
proc set_load {args} {
  lappend ::port_loads $args
}
read_sdc $::env(HANDOFF_SDC)
foreach command $sdc_off {
  rename $command {}
  rename handoff_$command $command
}

# FORWARDED CLOCK
# clk_core starts at the PLL output inside the block, and write_timing_model
# makes arcs only to clocks that enter at a port. clk_core is therefore given
# the clk_core_out port as a second source, so the arcs of the egress and
# occupancy ports name clk_core_out as their clock. Their figures are then
# taken from the flat database (below). The delay from the PLL output to
# clk_core_out is written out for finish_liberty.py to report by how much
# the flat figures differ from the arcs moved by it. It is taken without
# derate, as the model is written, and with the SDC's load on clk_core_out,
# which the handler cluster's budgets assume.
set clock_out_port [get_ports clk_core_out]
# The core clock as the SDC gives it, to be set up again for the flat
# measurement below.
set core_clock [get_clocks clk_core]
set core_period [get_property $core_clock period]
set core_sources [get_property $core_clock sources]
set out_clock [get_clocks clk_core_out]
if {$out_clock eq "" || ![$out_clock is_generated]} {
  error "the SDC does not make clk_core_out a generated clock"
}
set clock_out_load ""
foreach call $port_loads {
  if {[lsearch -exact [lindex $call end] $clock_out_port] >= 0} {
    set clock_out_load [lindex $call end-1]
  }
}
if {$clock_out_load eq ""} {
  error "the SDC gives clk_core_out no load"
}
set_load $clock_out_load $clock_out_port
set clock_out [sta::get_port_pin_error pin $clock_out_port]
delete_generated_clock [get_clocks clk_core_out]
unset_timing_derate
sta::worst_slack_cmd max
set forward [open $::env(HANDOFF_FORWARD) w]
foreach transition {rise fall} {
  set late [clock_arrival_ps $clock_out clk_core $transition max]
  set early [clock_arrival_ps $clock_out clk_core $transition min]
  puts $forward [format "clk_core_out %s %.3f %.3f" $transition $late $early]
  puts [format "forwarded clock: clk_core_out %s %.1f ps late, %.1f ps early after the PLL output, %s fF, no derate" \
    $transition $late $early $clock_out_load]
}
close $forward

create_clock -name clk_core -period $core_period [concat $core_sources [list $clock_out_port]]
set_propagated_clock [get_clocks clk_core]

# MODEL
write_timing_model -library_name kiensa_rde_$corner -cell_name kiensa_rde $::env(HANDOFF_LIB_RAW)
puts "wrote $::env(HANDOFF_LIB_RAW)"

# FLAT MEASUREMENT
# write_timing_model gives each output one clock-to-output, the late one,
# and each combinational arc its late delay, so the early model takes these
# from the flat database. The arcs to clk_core_out also lose the credit for
# the clock path that the forwarded clock shares with the port flops (common
# path pessimism removal), which the flat database gives. The arcs to
# clk_core_out and every clock-to-output and combinational arc are therefore
# measured here on the flat database, with the SDC's clocks, no derate, no
# uncertainty, each port budget 0 against the clock of its arc, and the
# model's own loads (none but the 10 fF on clk_core_out). finish_liberty.py
# sets the arcs to these figures. Setup and hold to the port clocks need no
# figure, as the tool's agree with the flat database.
set arcs [model_arcs $::env(HANDOFF_LIB_RAW)]
create_clock -name clk_core -period $core_period $core_sources
create_generated_clock -name clk_core_out -source $core_sources -master_clock clk_core -divide_by 1 $clock_out_port
set_propagated_clock [get_clocks {clk_core clk_core_out}]
unset_clock_uncertainty -setup -hold [all_clocks]

set core_inputs {}
set core_outputs {}
set clock_outputs {}
set combinational {}
foreach arc $arcs {
  lassign $arc pin related type
  if {$pin eq "clk_core_out" || $type in {min_clock_tree_path max_clock_tree_path}} {
    continue
  }
  if {$related eq "clk_core_out" && $type in {setup_rising hold_rising}} {
    lappend core_inputs $pin
  } elseif {$related eq "clk_core_out" && $type eq "rising_edge"} {
    lappend core_outputs $pin
  } elseif {$type eq "rising_edge"} {
    dict lappend clock_outputs $related $pin
  } elseif {$type eq "combinational"} {
    lappend combinational [list $related $pin]
  } elseif {$related eq "clk_core_out" || [string match *edge $type]} {
    error "the model has a $type arc from $related to $pin, which is not measured"
  }
}
set core_inputs [lsort -unique $core_inputs]
set core_outputs [lsort -unique $core_outputs]
set flat [open $::env(HANDOFF_FLAT) w]

# Combinational arcs: shortest and longest delay, the input unclocked.
foreach pair $combinational {
  lassign $pair from to
  set_input_delay 0 [get_ports $from]
  foreach transition {rise fall} {
    foreach side {min max} {
      set ends [find_timing_paths -from [get_ports $from] -${transition}_to [get_ports $to] \
        -path_delay $side -unconstrained -group_path_count 1]
      if {[llength $ends]} {
        set delay [expr {1e12 * [[lindex $ends 0] data_arrival_time]}]
        puts $flat [format "%s\t%s\t%s\t%s\t%.5f" [dict get {min early max late} $side] $to $from $transition $delay]
      }
    }
  }
}

# Budgets of 0 against the clock of each arc, and no exception on the
# measured ports (the function mode leaves scan_out untimed and bounds
# rst_n by a maximum delay).
unset_path_exceptions -from [get_ports $core_inputs]
unset_path_exceptions -to [get_ports [concat $core_outputs {*}[dict values $clock_outputs]]]
set_input_delay 0 -clock clk_core_out [get_ports $core_inputs]
set_output_delay 0 -clock clk_core_out [get_ports $core_outputs]
set port_clocks {}
dict for {port_name pins} $clock_outputs {
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq $port_name} {
        set clock $candidate
      }
    }
  }
  if {$clock eq ""} {
    error "no clock has its source at $port_name"
  }
  set_output_delay 0 -clock $clock [get_ports $pins]
  dict set port_clocks $port_name [list $clock $pins]
}

# Inputs to clk_core_out: setup is the capture edge less the slack, hold
# the slack with its sign turned.
foreach port $core_inputs {
  foreach transition {rise fall} {
    foreach {kind side} {setup max hold min} {
      set slack [worst_slack_ps -${transition}_from [get_ports $port] -rise_to [get_clocks clk_core] -path_delay $side]
      if {$slack ne ""} {
        set value [expr {$kind eq "setup" ? $core_period - $slack : -$slack}]
        puts $flat [format "%s\t%s\t%s\t%s\t%.5f" $kind $port clk_core_out $transition $value]
      }
    }
  }
}

# Outputs: the late clock-to-output is the capture edge less the setup
# slack, the early one the hold slack.
proc measure_outputs {flat launch pins related period} {
  foreach transition {rise fall} {
    foreach {kind side} {late max early min} {
      set slacks [slacks_by_endpoint -rise_from $launch -${transition}_to [get_ports $pins] -path_delay $side \
        -group_path_count [expr {[llength $pins] + 1}] -endpoint_path_count 1]
      dict for {port slack} $slacks {
        set value [expr {$kind eq "late" ? $period - $slack : $slack}]
        puts $flat [format "%s\t%s\t%s\t%s\t%.5f" $kind $port $related $transition $value]
      }
    }
  }
}
measure_outputs $flat [get_clocks clk_core] $core_outputs clk_core_out $core_period
dict for {port_name clock_pins} $port_clocks {
  lassign $clock_pins clock pins
  measure_outputs $flat $clock $pins $port_name [get_property $clock period]
}
close $flat
puts [format "flat measurement: %d inputs and %d outputs on clk_core_out, %d outputs on port clocks, %d combinational arcs" \
  [llength $core_inputs] [llength $core_outputs] [llength [concat {*}[dict values $clock_outputs]]] \
  [llength $combinational]]
