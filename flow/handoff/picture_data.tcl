source [file join [file dirname [info script]] corners.tcl]
handoff_require {HANDOFF_ODB HANDOFF_CORNER_DATA HANDOFF_CLOCK_DATA}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc centre_um {box} {
  return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

set die [$block getDieArea]
set core [$block getCoreArea]

# SOUTH-WEST CORNER
# Supply wires, cells and the PLL inside a window around the PLL and its halo.
set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kiensa_pll"} {
    set pll $inst
  }
}
if {$pll eq ""} {
  error "no kiensa_pll instance in [$block getName]"
}
set pll_box [$pll getBBox]
set margin [expr {round(22.0 * $dbu)}]
set window [list [$die xMin] [$die yMin] \
  [expr {[$pll_box xMax] + $margin}] [expr {[$pll_box yMax] + $margin}]]
lassign $window wx0 wy0 wx1 wy1

proc in_window {box} {
  global wx0 wy0 wx1 wy1
  return [expr {[$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1}]
}

set out [open $::env(HANDOFF_CORNER_DATA) w]
puts $out "DIE [box_um $die]"
puts $out "CORE [box_um $core]"
puts $out "WINDOW [um $wx0] [um $wy0] [um $wx1] [um $wy1]"
puts $out "PLL [$pll getName] [box_um $pll_box]"
foreach net_name {VDD VSS VDDA VSSA} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || ![in_window $sbox]} {
        continue
      }
      puts $out "WIRE $net_name [[$sbox getTechLayer] getName] [box_um $sbox]"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![in_window [$inst getBBox]]} {
    continue
  }
  puts $out "CELL [$master getType] [box_um [$inst getBBox]]"
}
close $out
puts "wrote $::env(HANDOFF_CORNER_DATA)"

# CLOCK TREES
# Each tree is walked from the output of its test mux through buffers,
# inverters and clock gates. A net is drawn from its driver to every sink.
# The core clock's top level is written as TOP_EDGE and TOP_BUFFER: the
# mux's net and the nets of the clkbuf_top_* buffers, down to the input pins
# of the taps and gates. The balance buffers (clkbuf_balance_*) stand ahead
# of a tap or a gate, so their nets count as top level too, or the taps of
# a balanced tree would hang off the H-tree.
set out [open $::env(HANDOFF_CLOCK_DATA) w]
puts $out "DIE [box_um $die]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "MACRO [$master getName] [box_um [$inst getBBox]]"
  }
}

# Cell area in 5 um bins, for the placement underneath.
set bin [expr {5 * $dbu}]
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}] [expr {$y / $bin}]"
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
}
foreach key [array names area] {
  lassign $key bx by
  puts $out [format "BIN %.3f %.3f %.3f %.3f %.3f" [um [expr {$bx * $bin}]] [um [expr {$by * $bin}]] \
    [um [expr {($bx + 1) * $bin}]] [um [expr {($by + 1) * $bin}]] [expr {min(1.0, $area($key) / double($bin * $bin))}]]
}

proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc top_cell {inst} {
  return [regexp {^clkbuf_(top|balance)_} [$inst getName]]
}

foreach {domain mux} {clk_core u_clkrst.u_mux_core.u_mux rx_clk u_clkrst.u_mux_rx.u_mux apb_pclk u_clkrst.u_mux_apb.u_mux} {
  set root [$block findInst $mux]
  if {$root eq "NULL"} {
    error "no clock mux $mux"
  }
  set queue [list [list [[$root findITerm Y] getNet] 0 [expr {$domain eq "clk_core"}]]]
  set nets 0
  set top_nets 0
  set sinks 0
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level top
    incr nets
    incr top_nets $top
    set prefix [expr {$top ? "TOP_" : ""}]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [centre_um [$iterm getBBox]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      puts $out "${prefix}EDGE $domain $level $driver [centre_um [$iterm getBBox]]"
      if {[tree_cell $inst]} {
        puts $out "${prefix}BUFFER $domain $level [centre_um [$inst getBBox]] [[$inst getMaster] getName] [$inst getName]"
        set below [expr {$top && [top_cell $inst]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$level + 1}] $below]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  puts "clock tree $domain: $nets nets, $top_nets of the top level, $sinks sinks"
}
close $out
puts "wrote $::env(HANDOFF_CLOCK_DATA)"
