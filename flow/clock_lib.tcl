# CLOCK STEP PROCEDURES

# The global route estimate divides a layer's resistance by the rule's width
# over the layer's width, so it gives the top level's 0.16 um wire a fifth
# of the minimum-width resistance, where the extraction that signs off gives
# it none (runs/wide_wire.rst). The top level's rule is taken off for the
# estimate and put back, so that the flow balances and repairs the tree on
# what the extraction will read.
proc kiensa_estimate_routed { } {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_top]
  set nets {}
  if { $rule ne "NULL" } {
    foreach net [$block getNets] {
      if { [$net getNonDefaultRule] eq $rule } {
        lappend nets $net
        $net setNonDefaultRule NULL
      }
    }
  }
  if { [llength [info commands kiensa_estimate_parasitics]] } {
    kiensa_estimate_parasitics -global_routing
  } else {
    estimate_parasitics -global_routing
  }
  foreach net $nets {
    $net setNonDefaultRule $rule
  }
  return [llength $nets]
}

# Parasitics after an edit to the tree, with new cells legalized first when
# asked. Once the session has a global route,
# the changed nets are routed again and the estimate is taken from the
# route, so every clock step sees the wires that the balance saw.
proc kiensa_estimate { { legalize 0 } } {
  if { [info exists ::kiensa_on_global_route] && $::kiensa_on_global_route } {
    if { $legalize } {
      detailed_placement
    }
    global_route -end_incremental
    kiensa_estimate_routed
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

proc kiensa_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc kiensa_arrival { iterm } {
  return [get_property [kiensa_pin $iterm] arrival_max_rise]
}

# Register clock pins below a clock net, through buffers, inverters and,
# with through_gates, clock gates.
proc kiensa_sinks_below { net { through_gates 0 } } {
  set sinks {}
  set frontier [list $net]
  while { [llength $frontier] } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst getFirstOutput]
      if { [regexp {^(BUF|INV)} $master] || ($through_gates && [string match ICG* $master]
                                             && [[$iterm getMTerm] getName] eq "CLK") } {
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend frontier [$output getNet]
        }
      } elseif { [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc kiensa_mean_arrival { sinks } {
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set arrival [kiensa_arrival $iterm]
    if { $arrival in {"" INF -INF} } {
      continue
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $total / $count }]
}

# Buffers in series ahead of one input pin, placed at the pin's cell
proc kiensa_delay_ahead { iterm master count name } {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for { set index 0 } { $index < $count } { incr index } {
    set buffer_name ${name}_$index
    insert_buffer -buffer_cell $master -net [[$iterm getNet] getName] -load_pins [list [kiensa_pin $iterm]] \
      -buffer_name $buffer_name -net_name [string map {clkbuf_ clknet_} $buffer_name]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    [$iterm getNet] setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# A net is free-running when the way up to its root passes no clock gate.
proc kiensa_free_running { net } {
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return 0
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}
