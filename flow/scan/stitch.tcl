# SCAN CHAIN STITCH
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ORFS sources this file inside a procedure, so shared state is global.
array unset ::scan_domain_of

proc scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_} [[$inst getMaster] getName]]
}

proc scan_add_buffer {master name input output near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [scan_output $inst] connect $output
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Walk a clock pin back through buffers and clock gates to its test mux.
proc scan_domain {iterm} {
  global scan_domain_of
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[info exists scan_domain_of($key)]} {
      break
    }
    lappend visited $key
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      set scan_domain_of($key) ""
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {u_mux_(core|rx|apb)([./]|$)} $name -> domain]} {
      set scan_domain_of($key) $domain
      break
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set scan_domain_of($key) ""
      break
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  set domain $scan_domain_of([$net getName])
  foreach key $visited {
    set scan_domain_of($key) $domain
  }
  return $domain
}

# Serpentine over one region: the west half upward, the east half back down,
# so that a chain starts and ends near the south edge.
proc scan_order {flops} {
  set count [llength $flops]
  if {$count < 2} {
    return $flops
  }
  set by_x [lsort -real -index 1 $flops]
  set half [expr {$count / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    if {![llength $side]} {
      continue
    }
    set xs [lmap flop $side {lindex $flop 1}]
    set ys [lmap flop $side {lindex $flop 2}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {2.0 * sqrt($width * $height / [llength $side])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set rows [dict create]
    foreach flop $side {
      dict lappend rows [expr {int(([lindex $flop 2] - $bottom) / $band)}] $flop
    }
    set indices [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set indices [lreverse $indices]
    }
    set eastward [expr {$direction eq "up"}]
    foreach row $indices {
      set line [lsort -real -index 1 [dict get $rows $row]]
      if {!$eastward} {
        set line [lreverse $line]
      }
      lappend order {*}$line
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# FLOPS BY DOMAIN
set flops [dict create core {} rx {} apb {}]
set orphans {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {(^|[./])u_stage[12]$} [$inst getName]]} {
    error "stitch: synchronizer stage [$inst getName] is a scan flop"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "stitch: [$inst getName] already has SI connected"
  }
  if {![$inst isPlaced]} {
    error "stitch: [$inst getName] is not placed"
  }
  set domain [scan_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    lappend orphans [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend flops $domain [list $inst $x $y]
}
if {[llength $orphans]} {
  error "stitch: [llength $orphans] scan flops reach no test mux, e.g. [lrange $orphans 0 4]"
}

# CHAINS
# Chain 0 takes the apb_pclk flops, chain 1 the rx_clk flops and chains 2 to
# 15 the clk_core flops, in stripes of equal count from west to east.
set core_chains 14
set chains [list [scan_order [dict get $flops apb]] [scan_order [dict get $flops rx]]]
set domains {apb rx}
set core [lsort -real -index 1 [dict get $flops core]]
set core_count [llength $core]
for {set stripe 0} {$stripe < $core_chains} {incr stripe} {
  set from [expr {$stripe * $core_count / $core_chains}]
  set to [expr {($stripe + 1) * $core_count / $core_chains - 1}]
  lappend chains [scan_order [lrange $core $from $to]]
  lappend domains core
}

# WIRING
# SDFH has only QN, so every flop inverts the shifted bit. Both ends of a
# chain pass a port buffer, added here where the flow has not buffered the
# port, since stitching may follow buffer_ports.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
if {[info exists ::env(MIN_BUF_CELL_AND_PORTS)]} {
  set port_buffer [$db findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
}

set index 0
foreach chain $chains domain $domains {
  if {![llength $chain]} {
    error "stitch: chain $index ($domain) has no flops"
  }
  set first [lindex $chain 0 0]
  set last [lindex $chain end 0]

  # scan_in
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "stitch: port scan_in\[$index\] is missing"
  }
  set outside [$port getNet]
  if {$outside eq "NULL"} {
    set outside [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $outside
  }
  set loads {}
  foreach iterm [$outside getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[scan_output [[lindex $loads 0] getInst]] getNet]
  } elseif {![llength $loads]} {
    set net [odb::dbNet_create $block "scan_chain${index}_in"]
    scan_add_buffer $port_buffer "scan_in_buffer$index" $outside $net $first
  } else {
    error "stitch: scan_in\[$index\] already drives [llength $loads] pins"
  }

  # QN to the next SI
  set position 0
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${index}_link$position"]
      $output connect $net
    }
    incr position
  }

  # scan_out: the RTL ties it low, through buffers, and the tie gives way
  # to the last QN at the buffer next to the port
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "stitch: port scan_out\[$index\] is missing or unconnected"
  }
  set sink $port
  set buffers {}
  while {1} {
    set tied [$sink getNet]
    set driver [scan_driver $tied]
    if {$driver eq "NULL"} {
      error "stitch: scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      break
    }
    if {![scan_is_buffer $inst] || [llength [$tied getITerms]] + [llength [$tied getBTerms]] != 2} {
      error "stitch: scan_out\[$index\] is driven by [$inst getName], not by the RTL's tie"
    }
    lappend buffers $inst
    set sink [$inst findITerm A]
  }
  lappend buffers $inst
  if {[llength $buffers] == 1} {
    $port disconnect
    set outside [odb::dbNet_create $block "scan_chain${index}_out"]
    $port connect $outside
    scan_add_buffer $port_buffer "scan_out_buffer$index" $net $outside $last
  } else {
    set sink [[lindex $buffers 0] findITerm A]
    $sink disconnect
    $sink connect $net
    set buffers [lrange $buffers 1 end]
  }

  # Remove the tie, and buffers behind it, once they drive nothing.
  foreach inst $buffers {
    set output [[scan_output $inst] getNet]
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  incr index
}

# CHAIN LIST
set listing [file join $::env(RESULTS_DIR) scan_chains.tsv]
set out [open $listing w]
puts $out "chain\tposition\tdomain\tinstance\tx_um\ty_um"
set index 0
foreach chain $chains domain $domains {
  set length 0.0
  set previous {}
  set position 0
  foreach flop $chain {
    lassign $flop inst x y
    puts $out [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $index $position $domain [$inst getName] $x $y]
    if {[llength $previous]} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    incr position
  }
  puts [format "stitch: chain %2d %-4s %5d flops, %8.0f um between flops" $index $domain $position $length]
  incr index
}
close $out
puts "stitch: chain list in $listing"
