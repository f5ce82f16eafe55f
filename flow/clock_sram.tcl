# SRAM CLOCKS AHEAD OF THEIR FLOPS
# The SRAMs need 50 ps of hold on every input at every corner, which took up
# to five hold buffers an input on the second pass. Each SRAM clock point
# (a ring pair, the FIFO bank's read side, or one FIFO write clock)
# therefore moves to the clock net near it that lets its SRAM clocks arrive
# sram_lead_ps ahead of the mean of the flops that launch their inputs, at
# the slow corner. Read data leaves the SRAM 218 ps after its clock, so the read
# side's hold is not at stake, and the write side gives up the same time
# in setup, which the repair that follows sees.
set block [ord::get_db_block]
set sram_lead_ps 60.0
set reach [kiensa_dbu 80.0]
set inputs_of [dict create clk {addr_in ce_in wd_in we_in} rclk {raddr_in ren_in} \
  wclk {waddr_in wdata_in wen_in wmask_in}]

proc pin_of { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clock_names { pin } {
  return [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
}

set points {}
foreach buffer [$block getInsts] {
  if { ![string match clkbuf_sram_* [$buffer getName]] } {
    continue
  }
  set buffer_input [$buffer findITerm A]
  set sram_pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sram_pins $iterm
    }
  }
  if { ![llength $sram_pins] } {
    utl::error FLW 980 "[$buffer getName] drives no SRAM clock pin."
  }

  # Launch flops of the inputs behind every clock pin of the point
  set total 0.0
  set count 0
  foreach sram_pin $sram_pins {
    set sram [$sram_pin getInst]
    set clock_pin_name [[$sram_pin getMTerm] getName]
    if { ![dict exists $inputs_of $clock_pin_name] } {
      utl::error FLW 981 "Unknown SRAM clock pin [$sram getName]/$clock_pin_name."
    }
    set data_pins {}
    foreach name [dict get $inputs_of $clock_pin_name] {
      lappend data_pins {*}[get_pins -quiet [$sram getName]/${name}*]
    }
    foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
      set instance [$pin instance]
      if { $instance eq "NULL" } {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
      if { ![llength $clock_pin] } {
        continue
      }
      set arrival [get_property $clock_pin arrival_max_rise]
      if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
        continue
      }
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 982 "No clocked flop launches the inputs behind [$buffer getName]."
  }
  set sram_pin [lindex $sram_pins 0]
  set sram [$sram_pin getInst]
  set clock_pin_name "[[$sram_pin getMTerm] getName] ([llength $sram_pins] pins)"
  set target [expr { $total / $count - $sram_lead_ps }]
  set sram_sta_pin [pin_of $sram_pin]
  set before [get_property $sram_sta_pin arrival_max_rise]
  set buffer_delay [expr { [get_property [pin_of [$buffer findITerm Y]] arrival_max_rise] \
    - [get_property [pin_of $buffer_input] arrival_max_rise] }]
  set clocks [clock_names $sram_sta_pin]

  # Candidate nets: free-running tree nets of the same clock within reach.
  lassign [$buffer getLocation] buffer_x buffer_y
  set candidates {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set driver_inst [$driver getInst]
    # A balance buffer is a BUFx4 that delays one tap, gate or leaf; on the
    # trial FIFO clock points hung on one made it take 72 ps with a 116 ps
    # slew. The egress tree is left alone, since the forwarded clock has
    # already been set against its flops.
    if { ![regexp {^(clkbuf|delaybuf)_} [$driver_inst getName]]
         || [regexp {^clkbuf_(sram|balance)_} [$driver_inst getName]]
         || [regexp {egress_clk_core$} [$net getName]] } {
      continue
    }
    if { ![kiensa_free_running $net] } {
      continue
    }
    lassign [$driver_inst getLocation] x y
    if { abs($x - $buffer_x) + abs($y - $buffer_y) > $reach } {
      continue
    }
    set driver_pin [pin_of $driver]
    if { [clock_names $driver_pin] ne $clocks } {
      continue
    }
    # About 0.3 ps a micron of wire from the net's driver to the clock point;
    # without it the points of the trial's global route came out 20 ps later
    # than predicted.
    set arrival [get_property $driver_pin arrival_max_rise]
    set distance [kiensa_um [expr { abs($x - $buffer_x) + abs($y - $buffer_y) }]]
    lappend candidates [list [expr { abs($arrival + $buffer_delay + 0.3 * $distance - $target) }] $net]
  }

  # On a global route each estimate is one of the whole block, so the
  # candidate with the best predicted arrival is taken without a trial.
  set best [$buffer_input getNet]
  set best_error [expr { abs($before - $target) }]
  set ranked [lsort -real -index 0 $candidates]
  if { [info exists ::kiensa_on_global_route] && $::kiensa_on_global_route } {
    if { [llength $ranked] && [lindex $ranked 0 0] < $best_error } {
      set best [lindex $ranked 0 1]
    }
  } else {
    foreach candidate [lrange $ranked 0 2] {
      $buffer_input disconnect
      $buffer_input connect [lindex $candidate 1]
      kiensa_estimate
      set error [expr { abs([get_property $sram_sta_pin arrival_max_rise] - $target) }]
      if { $error < $best_error } {
        set best [lindex $candidate 1]
        set best_error $error
      }
    }
  }
  $buffer_input disconnect
  $buffer_input connect $best
  lappend points [list $sram_sta_pin [$sram getName]/$clock_pin_name [expr { $total / $count }] $before]
}
kiensa_estimate
set moved 0
set sram_lines {}
foreach point $points {
  lassign $point sram_sta_pin name launch_mean before
  set after [get_property $sram_sta_pin arrival_max_rise]
  if { abs($after - $before) > 0.5 } {
    incr moved
  }
  lappend sram_lines [format "%s: launch mean %.1f ps, clock %.1f -> %.1f ps" $name $launch_mean $before $after]
}
# A gated net would stop the SRAM's clock with its gate.
foreach buffer [$block getInsts] {
  if { [string match clkbuf_sram_* [$buffer getName]] && ![kiensa_free_running [[$buffer findITerm A] getNet]] } {
    utl::error FLW 984 "[$buffer getName] hangs on the gated net [[[$buffer findITerm A] getNet] getName]."
  }
}
foreach line $sram_lines {
  puts $line
}
utl::info FLW 983 "Moved $moved of [llength $sram_lines] SRAM clock buffers to lead their flops by about $sram_lead_ps ps."
