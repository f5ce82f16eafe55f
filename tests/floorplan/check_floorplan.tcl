set odb_file $::env(CHECK_ODB)
set config_file $::env(CHECK_CONFIG)
set failures 0
set checks 0

proc verdict {name ok text} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

if {![file exists $odb_file]} {
  puts "FAIL database: $odb_file not found"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_w / $die_h}]
verdict outline/aspect [expr {abs($aspect - 2.0) <= 0.04}] \
  [format "die %.1f x %.1f um, aspect %.3f (2:1 within 2%%)" $die_w $die_h $aspect]

# UTILIZATION
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match *FILLER* [$master getName]]
            && ![string match DECAP* [$master getName]]} {
    set used [expr {$used + $area}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {$utilization >= 40.0 && $utilization <= 60.0}] \
  [format "%.1f%% of %.0f um2 (cells, taps and macros; 40 to 60%% at placement)" $utilization $core_area]

# MACROS
set counts [dict create fakeregfile_64x64 0 fakeram7_64x256 0 kiensa_pll 0]
foreach inst $macros {
  set name [[$inst getMaster] getName]
  dict incr counts $name
  set orient [$inst getOrient]
  verdict macro/orient/[$inst getName] [expr {$orient in {R0 MY}}] "$name placed $orient (N or FN only)"
  verdict macro/placed/[$inst getName] [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "status [$inst getPlacementStatus]"
}
verdict macro/count [expr {[dict get $counts fakeregfile_64x64] == 9 && [dict get $counts fakeram7_64x256] == 8
                           && [dict get $counts kiensa_pll] == 1}] "found $counts"

# PLL CORNER, HALO AND STRAPS
set pll {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "kiensa_pll"} {
    set pll $inst
  }
}
if {$pll eq ""} {
  verdict pll/found 0 "no kiensa_pll instance"
} else {
  set box [$pll getBBox]
  set halo [expr {round(4.0 * $dbu)}]
  set keep_x0 [expr {[$box xMin] - $halo}]
  set keep_y0 [expr {[$box yMin] - $halo}]
  set keep_x1 [expr {[$box xMax] + $halo}]
  set keep_y1 [expr {[$box yMax] + $halo}]
  set corner_gap [expr {(double([$box xMin] - [$core xMin]) + ([$box yMin] - [$core yMin])) / $dbu}]
  verdict pll/corner [expr {$corner_gap <= 20.0}] [format "%.1f um from the core's south-west corner" $corner_gap]

  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox xMax] > $keep_x0 && [$ibox xMin] < $keep_x1 && [$ibox yMax] > $keep_y0 && [$ibox yMin] < $keep_y1} {
      lappend intruders [$inst getName]
    }
  }
  # Global placement may still overlap the halo; legal positions are judged
  # only on a detailed placement (CHECK_LEGAL=1). Rows are judged always.
  set rows_in {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $keep_x0 && [$rbox xMin] < $keep_x1 && [$rbox yMax] > $keep_y0 && [$rbox yMin] < $keep_y1} {
      lappend rows_in [$row getName]
    }
  }
  verdict pll/halo_rows [expr {[llength $rows_in] == 0}] "[llength $rows_in] rows reach into the 4 um halo [lrange $rows_in 0 4]"
  if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
    verdict pll/halo_cells [expr {[llength $intruders] == 0}] \
      "[llength $intruders] cells inside the 4 um halo [lrange $intruders 0 4]"
  }

  set straps {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      verdict grid/$net_name 0 "no net $net_name"
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        if {[$wire xMax] > $keep_x0 && [$wire xMin] < $keep_x1 && [$wire yMax] > $keep_y0 && [$wire yMin] < $keep_y1} {
          lappend straps "$net_name/[[$wire getTechLayer] getName]"
        }
      }
    }
  }
  verdict pll/straps [expr {[llength $straps] == 0}] "[llength $straps] core supply shapes over the PLL or its halo [lrange $straps 0 4]"
}

# PIN SIDES AND ORDER
proc side_of {bterm die} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south \
                      [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  set best {}
  set side {}
  foreach {distance name} $distances {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set side $name
    }
  }
  return [list $side $x]
}

set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
set north_layers {}
set rx_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [side_of $bterm $die] side x
  if {[regexp {^(rx_)} $name]} {
    set want north
    set half west
  } elseif {[regexp {^(eg[01]_|occ_|clk_core_out)} $name]} {
    set want north
    set half east
  } elseif {[regexp {^(apb_|rst_n)} $name]} {
    set want west
    set half {}
  } elseif {[regexp {^(pll_ref_clk|scan_|test_mode)} $name]} {
    set want south
    set half {}
  } else {
    lappend wrong "$name (no rule)"
    continue
  }
  if {$side ne $want} {
    lappend wrong "$name on $side"
  } elseif {$half eq "west" && $x >= $mid_x} {
    lappend wrong "$name in the east half"
  } elseif {$half eq "east" && $x <= $mid_x} {
    lappend wrong "$name in the west half"
  }
  if {$side eq "north"} {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        dict incr north_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  if {[regexp {^rx_data\[(\d+)\]$} $name -> bit]} {
    lappend rx_x [list $bit $x]
  }
}
verdict pins/sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their side [lrange $wrong 0 4]"
verdict pins/north_layers [expr {[llength [dict keys $north_layers]] > 0 && [lsort [dict keys $north_layers]] eq {M5 M7}}] \
  "north pins by layer: $north_layers"

set rx_x [lsort -integer -index 0 $rx_x]
set out_of_order 0
set previous {}
foreach entry $rx_x {
  lassign $entry bit x
  set byte [expr {$bit / 8}]
  if {$previous ne "" && $byte > [lindex $previous 0] && $x <= [lindex $previous 1]} {
    incr out_of_order
  }
  if {$previous eq "" || $byte > [lindex $previous 0]} {
    set previous [list $byte $x]
  }
}
verdict pins/byte_order [expr {[llength $rx_x] == 512 && $out_of_order == 0}] \
  "[llength $rx_x] rx_data pins, $out_of_order bytes east-to-west out of order"

# SCAN CHAINS
set chains 0
set chained 0
set broken {}
for {set i 0} {$i < 16} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$i\] unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {$length < 100000} {
    # The next SI behind this net, through any repair buffers and inverters.
    set next {}
    set frontier [list $net]
    set seen {}
    while {$next eq "" && [llength $frontier] > 0 && [llength $seen] < 64} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      lappend seen $current
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
          break
        }
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set out [[$iterm getInst] findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL" && [lsearch -exact $seen [$out getNet]] < 0} {
            lappend frontier [$out getNet]
          }
        }
      }
      if {$next eq ""} {
        foreach out [$current getBTerms] {
          if {[string match "scan_out*" [$out getName]]} {
            set ended 1
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$ended && $length > 0} {
    incr chains
    incr chained $length
  } else {
    lappend broken "chain $i stops after $length flops"
  }
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $name] && ![string match *u_stage* [$inst getName]]} {
    incr plain_flops
  }
}
verdict scan/chains [expr {$chains == 16 && [llength $broken] == 0}] "$chains chains complete [lrange $broken 0 3]"
verdict scan/coverage [expr {$scan_flops > 0 && $chained == $scan_flops && $plain_flops == 0}] \
  "$chained flops on chains of $scan_flops scan flops; $plain_flops plain logic flops left"

# ROUTING LAYERS
set config_text [read [open $config_file]]
set min_layer {}
set max_layer {}
regexp -line {^\s*export\s+MIN_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> min_layer
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> max_layer
verdict layers/signal [expr {($min_layer eq "M1" || $min_layer eq "M2") && $max_layer eq "M7"}] \
  "signal routing from '$min_layer' to '$max_layer' (M7 at most)"

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
