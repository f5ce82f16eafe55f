# FORWARDED CLOCK
# The tree session hangs the clock-out buffer on the egress tree, without a
# timer. Here, with the tree timed, it moves to the net on the egress flops'
# clock paths whose arrival brings the port closest to the middle of the
# earliest and the latest egress port flop, since the port must lie within
# 30 ps of each of them. Flops and port are both taken midway between early
# and late at the slow corner, as the clock check takes them. The core reset
# synchronizer launches the ready outputs and so counts, with its lead.
set block [ord::get_db_block]
set clock_out_limit_ps 30.0

set clock_out_buffer [[[[$block findBTerm clk_core_out] getNet] getFirstOutput] getInst]
set clock_out_input [$clock_out_buffer findITerm A]
set port_pin [sta::get_port_pin [get_ports clk_core_out]]

# Delay buffers of an earlier run come out first, so that a rerun starts
# from the bare buffer.
$clock_out_buffer setDoNotTouch 0
set delay_prefix clkbuf_out_delay_
if { [kiensa_remove_ahead $clock_out_input $delay_prefix] } {
  kiensa_estimate
}

set egress_pins [kiensa_egress_clock_pins]
set egress_arrivals {}
foreach pin $egress_pins {
  set arrival [kiensa_middle $pin clk_core]
  if { $arrival ne "" } {
    lappend egress_arrivals $arrival
  }
}
if { [llength $egress_arrivals] < 100 } {
  utl::error FLW 960 "Found only [llength $egress_arrivals] egress port flops on clk_core."
}
set egress_arrivals [lsort -real $egress_arrivals]
set earliest [lindex $egress_arrivals 0]
set latest [lindex $egress_arrivals end]
set egress_middle [expr { ($earliest + $latest) / 2.0 }]

# The port is read as clk_core at the buffer's output. In this session
# both corners are loaded, and the generated clock's latency at the port
# mixes them (on the repaired RTL's tree it read 395 ps against the clock
# check's 458 ps at SS alone), and clk_core itself stops at the port. The
# wire from the buffer to the port is left out.
set output_pin [kiensa_pin [$clock_out_buffer findITerm Y]]
proc clock_out_port {} {
  set arrival [kiensa_middle $::output_pin clk_core]
  if { $arrival eq "" } {
    utl::error FLW 1052 "clk_core has no arrival at the clock-out buffer's output."
  }
  return $arrival
}
set before [expr { [clock_out_port] - $egress_middle }]
set buffer_delay [expr { [clock_out_port] - [kiensa_middle [kiensa_pin $clock_out_input] clk_core] }]

# CANDIDATE NETS
# Every net on the egress flops' clock paths, from their leaf nets through
# the leaf balance chains up to the top level. The walk stops at a clock
# gate, because the forwarded clock must run free. Candidates are ranked by
# the arrival at their driver, and the four best are tried in place, so
# that the wire to the buffer counts too.
set path_nets [dict create]
foreach pin $egress_pins {
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  while { $net ne "NULL" && ![dict exists $path_nets [$net getName]] } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      break
    }
    dict set path_nets [$net getName] $net
    set net [[$inst findITerm A] getNet]
  }
}
set candidates {}
dict for {name net} $path_nets {
  if { ![kiensa_free_running $net] } {
    continue
  }
  set arrival [kiensa_middle [kiensa_pin [$net getFirstOutput]] clk_core]
  if { $arrival eq "" } {
    continue
  }
  lappend candidates [list [expr { abs($arrival + $buffer_delay - $egress_middle) }] $net]
}
if { ![llength $candidates] } {
  utl::error FLW 1053 "No net on the egress flops' clock paths is timed."
}

set best [$clock_out_input getNet]
set best_error [expr { abs($before) }]
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
  set net [lindex $candidate 1]
  $clock_out_input disconnect
  $clock_out_input connect $net
  kiensa_estimate
  set error [expr { abs([clock_out_port] - $egress_middle) }]
  if { $error < $best_error } {
    set best $net
    set best_error $error
  }
}
$clock_out_input disconnect
$clock_out_input connect $best
kiensa_estimate

# DELAY AHEAD
# Where even the latest candidate leaves the port early by more than half a
# buffer step, BUFx2 buffers go ahead of the clock-out buffer, one at a
# time and three at most. One that does not bring the port closer to the
# middle is taken out again.
set clock_out_step_ps 15.0
set delay_count 0
while { $delay_count < 3 && $egress_middle - [clock_out_port] > $clock_out_step_ps / 2.0 } {
  set error [expr { abs([clock_out_port] - $egress_middle) }]
  kiensa_delay_ahead $clock_out_input BUFx2_ASAP7_75t_SL 1 $delay_prefix$delay_count
  kiensa_estimate 1
  if { abs([clock_out_port] - $egress_middle) >= $error } {
    kiensa_remove_ahead $clock_out_input $delay_prefix$delay_count
    kiensa_estimate
    break
  }
  incr delay_count
}

# BUFFER SIZE
# A step between two nets of the tree is a buffer stage, 25 to 35 ps. The
# buffer's size then takes the port the rest of the way, since a smaller
# buffer into the port's load is a few ps slower. Sizes are tried on the
# timer alone, as the wires stay, and the chosen cell is legalized after.
set best_master [$clock_out_buffer getMaster]
set best_error [expr { abs([clock_out_port] - $egress_middle) }]
foreach name {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12f} {
  $clock_out_buffer swapMaster [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
  set error [expr { abs([clock_out_port] - $egress_middle) }]
  if { $error < $best_error - 0.5 } {
    set best_master [$clock_out_buffer getMaster]
    set best_error $error
  }
}
$clock_out_buffer swapMaster $best_master
kiensa_estimate 1
$clock_out_buffer setDoNotTouch 1

set port [clock_out_port]
set after [expr { $port - $egress_middle }]
set from_earliest [expr { $port - $earliest }]
set from_latest [expr { $port - $latest }]
utl::info FLW 961 [format "clk_core_out (%s, %d delay buffers ahead) on %s: %+.1f ps from the middle of %d egress flops (%.1f to %.1f ps, %.1f wide), %+.1f ps from the earliest and %+.1f ps from the latest, %+.1f ps before." \
  [$best_master getName] $delay_count [$best getName] $after [llength $egress_arrivals] $earliest $latest \
  [expr { $latest - $earliest }] $from_earliest $from_latest $before]
if { abs($from_earliest) > $clock_out_limit_ps || abs($from_latest) > $clock_out_limit_ps } {
  utl::error FLW 1054 [format "clk_core_out lies %+.1f ps from the earliest and %+.1f ps from the latest egress flop, more than %.0f ps." \
    $from_earliest $from_latest $clock_out_limit_ps]
}
