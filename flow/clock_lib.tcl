# CLOCK STEP PROCEDURES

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
    estimate_parasitics -global_routing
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

# Buffers in series ahead of one input pin, placed at the pin's cell. They
# are made in the database directly: insert_buffer stopped on EST-0104
# (inconsistent parasitics state) inside an incremental global route. The head's
# cell may be a fixed top-level buffer, so its dont_touch is lifted for the
# edit. A caller that makes many can connect the supplies once at its end.
proc kiensa_delay_ahead { iterm master count name { connect 1 } } {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  lassign [$inst getLocation] x y
  for { set index 0 } { $index < $count } { incr index } {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
    set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} ${name}_$index]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $inst setDoNotTouch $kept
  if { $connect } {
    global_connect
  }
}

# Delay buffers that an earlier run left ahead of one input pin, found by
# their name prefix, are taken out, and the pin goes back on the net ahead of
# them.
proc kiensa_remove_ahead { iterm prefix } {
  set removed 0
  while { 1 } {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match ${prefix}* [[$driver getInst] getName]] } {
      break
    }
    set buffer [$driver getInst]
    kiensa_reconnect $iterm [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

proc kiensa_reconnect { iterm net } {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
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

# Arrival of a clock at a pin midway between early and late, in ps, at the
# corner where it is latest, as the clock check and sign-off's port skew
# take it. Empty where the clock does not reach the pin.
proc kiensa_middle { pin clock } {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times $clock] } {
    return ""
  }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values [dict get $times $clock]]]]
}

# Clock pins of the egress port flops: registers that launch the egress and
# occupancy outputs or capture the egress inputs. The clock gates whose
# enables those inputs reach are no flops of the port.
proc kiensa_egress_clock_pins {} {
  set outputs [get_ports {eg0_* eg1_* occ_*} -filter "direction == output"]
  set inputs [get_ports {eg0_* eg1_*} -filter "direction == input"]
  set found [dict create]
  foreach pin [concat [get_fanin -to $outputs -startpoints_only -flat] \
                 [get_fanout -from $inputs -endpoints_only -flat]] {
    if { [$pin is_top_level_port] } {
      continue
    }
    set instance [$pin instance]
    if { [string match ICG* [get_property $instance ref_name]] } {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
    if { [llength $clock_pin] } {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}
