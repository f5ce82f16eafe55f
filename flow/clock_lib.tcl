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
# edit.
proc kiensa_delay_ahead { iterm master count name } {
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
  global_connect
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
