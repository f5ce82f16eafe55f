# FORWARDED CLOCK
# The tree session hangs the clock-out buffer on the net ahead of the
# nearest egress leaf, without a timer. Here, with the tree timed, the
# buffer moves to the free-running clk_core net near it whose arrival
# brings its output closest to the middle of the earliest and the latest
# egress port flop, since the pin must lie within 30 ps of each of them.
# The latest arrival is the slow corner's.
set block [ord::get_db_block]

set clock_out_buffer [[[[$block findBTerm clk_core_out] getNet] getFirstOutput] getInst]
set clock_out_input [$clock_out_buffer findITerm A]
set input_pin [get_pins [$clock_out_buffer getName]/A]
set output_pin [get_pins [$clock_out_buffer getName]/Y]

set egress_outputs [get_ports {eg0_* eg1_* occ_*} -filter "direction == output"]
set egress_inputs [get_ports {eg0_* eg1_*} -filter "direction == input"]
set egress_clock_pins {}
foreach pin [concat [get_fanin -to $egress_outputs -startpoints_only -flat] \
                   [get_fanout -from $egress_inputs -endpoints_only -flat]] {
  set instance [$pin instance]
  if { $instance eq "NULL" } {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $instance]/CLK]
  if { [llength $clock_pin] } {
    lappend egress_clock_pins [get_full_name $clock_pin]
  }
}
set egress_clock_pins [lsort -unique $egress_clock_pins]
if { [llength $egress_clock_pins] < 100 } {
  utl::error FLW 960 "Found only [llength $egress_clock_pins] egress port flops."
}
set egress_arrivals {}
foreach name $egress_clock_pins {
  lappend egress_arrivals [get_property [get_pins $name] arrival_max_rise]
}
set egress_arrivals [lsort -real $egress_arrivals]
set egress_middle [expr { ([lindex $egress_arrivals 0] + [lindex $egress_arrivals end]) / 2.0 }]
set buffer_delay [expr { [get_property $output_pin arrival_max_rise] - [get_property $input_pin arrival_max_rise] }]
set before [expr { [get_property $output_pin arrival_max_rise] - $egress_middle }]

# Candidates are ranked by the arrival at their driver, and the five best
# are tried in place, so that the wire to the buffer counts too.
set reach [kiensa_dbu 80.0]
lassign [$clock_out_buffer getLocation] buffer_x buffer_y
set candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || ![regexp {_clk_core(_regs)?$} [$net getName]] \
      || ![kiensa_free_running $net] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  if { abs($x - $buffer_x) + abs($y - $buffer_y) > $reach } {
    continue
  }
  set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  lappend candidates [list [expr { abs($arrival + $buffer_delay - $egress_middle) }] $net]
}

$clock_out_buffer setDoNotTouch 0
set best [$clock_out_input getNet]
set best_error [expr { abs($before) }]
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 4] {
  set net [lindex $candidate 1]
  $clock_out_input disconnect
  $clock_out_input connect $net
  kiensa_estimate
  set error [expr { abs([get_property $output_pin arrival_max_rise] - $egress_middle) }]
  if { $error < $best_error } {
    set best $net
    set best_error $error
  }
}
$clock_out_input disconnect
$clock_out_input connect $best
kiensa_estimate
$clock_out_buffer setDoNotTouch 1
set after [expr { [get_property $output_pin arrival_max_rise] - $egress_middle }]
utl::info FLW 961 [format "clk_core_out buffer on %s: %+.1f ps from the middle of %d egress flops (%.1f to %.1f ps), %+.1f ps before." \
  [$best getName] $after [llength $egress_clock_pins] [lindex $egress_arrivals 0] [lindex $egress_arrivals end] $before]
