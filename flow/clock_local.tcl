# BUILDER ROOT BUFFERS
# The builder starts every tree with a root buffer at the net's driver. At
# a tap that buffer stands beside the tap buffer, and at a gate beside the
# gate, so it is a stage with no wire to drive. Each one is taken out, and
# the tap buffer or the gate drives the builder's first level itself.
set block [ord::get_db_block]
set removed 0
set roots [lmap tap $::kiensa_taps { lindex $tap 1 }]
foreach pair $::kiensa_gate_taps {
  lappend roots [[[lindex $pair 0] findITerm GCLK] getNet]
}
foreach root $roots {
  set loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || ![string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]] } {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set below [[$buffer findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $root
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  incr removed
}
utl::info FLW 1015 "Took out $removed of [llength $roots] builder root buffers at taps and gates."

# GATE SIZE
# An ICGx1 drives 46 fF at SS, well short of the first level of a tree below
# 200 to 270 registers. Each gate takes one drive unit for every 5 fF of
# its load (pins, and a wire of twice the half perimeter of its pins at the
# M3 figure), from ICGx2 to ICGx5; at one unit for 12 fF an ICGx2 took 43 ps
# into 20 fF on a trial, a stage more than the tap buffer beside it. The
# kit's clock gates are all on the don't-use list, so no repair step sizes
# them again.
foreach pair $::kiensa_gate_taps {
  set gate [lindex $pair 0]
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if { [$iterm isInputSignal] } {
      set master [[$iterm getInst] getMaster]
      set lib_pin [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0]
      set load [expr { $load + [get_property $lib_pin capacitance] }]
    }
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set load [expr { $load + 2.0 * [kiensa_um $span] * 0.154 }]
  set drive [expr { min(5, max(2, int(ceil($load / 5.0)))) }]
  set chosen ICGx${drive}_ASAP7_75t_SL
  $gate swapMaster [[ord::get_db] findMaster $chosen]
  puts [format "gate %s: %.1f fF on GCLK, %s" [$gate getName] $load $chosen]
}
