source [file join [file dirname [info script]] .. .. flow handoff corners.tcl]
handoff_require {RETIME_CORNER RETIME_PROBES}
set here [file dirname [info script]]

proc worst_slack {port direction side} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# DESIGN
# The flat routed database, or the timing models inside a wrapper: the late
# one for setup and the early one for hold.
if {[info exists ::env(RETIME_ODB)]} {
  read_db $::env(RETIME_ODB)
  handoff_read_liberty $::env(RETIME_CORNER)
  read_spef $::env(RETIME_SPEF)
  create_clock -name clk_core -period 960 [get_pins u_clkrst.u_pll/clk_out]
  create_generated_clock -name clk_core_out -source [get_pins u_clkrst.u_pll/clk_out] \
    -master_clock clk_core -divide_by 1 [get_ports clk_core_out]
  set view "flat database"
} else {
  handoff_require {RETIME_LIB RETIME_LIB_EARLY RETIME_WRAPPER}
  read_liberty -max $::env(RETIME_LIB)
  read_liberty -min $::env(RETIME_LIB_EARLY)
  read_verilog $::env(RETIME_WRAPPER)
  link_design kiensa_rde_wrapper
  create_clock -name clk_core_out -period 960 [get_pins u_block/clk_core_out]
  set view "model"
}
create_clock -name rx_clk -period 1280 [get_ports rx_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
read_sdc $here/retime_ports.sdc

# PROBES
foreach {class port direction} $::env(RETIME_PROBES) {
  set setup [worst_slack $port $direction max]
  set hold [worst_slack $port $direction min]
  puts "PROBE\t$class\t$port\t[expr {$setup eq "" ? "none" : $setup}]\t[expr {$hold eq "" ? "none" : $hold}]"
}
# Delay from the PLL output to the clk_core_out pin with the port's load.
if {[info exists ::env(RETIME_ODB)]} {
  set pin [sta::get_port_pin_error pin [get_ports clk_core_out]]
  set delays {}
  foreach side {max min} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk_core_out \^ \(clock prop\)} [$path tag]]} {
        dict set delays $side [format %.1f [expr {1e12 * [$path arrival]}]]
      }
    }
    $paths finish
  }
  puts "FORWARD\t[dict get $delays max]\t[dict get $delays min]"
}
puts "DONE $view"
