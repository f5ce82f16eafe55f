set insertion_limit_ps 350.0
set insertion_target_ps 320.0
set clock_out_limit_ps 30.0
set skew_limit_ps 40.0
set sram_lead_low_ps 45.0
set sram_lead_high_ps 75.0
set reset_lead_low_ps 30.0
set reset_lead_high_ps 40.0
set failures 0

proc verdict {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc stop {name text} {
  puts "FAIL $name: $text"
  exit 1
}

# Arrival of one clock at a pin for the pin's transition, relative to the
# clock edge that causes it, in ps. Empty when the clock does not reach it.
proc arrival_ps {pin clock_name transition side} {
  set clock [sta::find_clock $clock_name]
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} {
      continue
    }
    if {$name ne $clock_name} {
      continue
    }
    set time [expr {1e12 * ([$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]])}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Active clock transition of a register, or empty for a clock gate or a
# divider, whose output is itself a clock. Write clocks without an output
# arc are taken as rising, as every SRAM Liberty here states.
proc active_transition {pin} {
  set active rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
      continue
    }
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc measure {} {
  global insertion_limit_ps insertion_target_ps clock_out_limit_ps skew_limit_ps
  global sram_lead_low_ps sram_lead_high_ps reset_lead_low_ps reset_lead_high_ps

  # INPUTS
  if {[info exists ::env(CLOCK_LIMITS)]} {
    if {![file readable $::env(CLOCK_LIMITS)]} {
      stop limits "$::env(CLOCK_LIMITS) not readable"
    }
    uplevel #0 [list source $::env(CLOCK_LIMITS)]
  }
  set root [file normalize [file join [file dirname [info script]] .. ..]]
  if {![info exists ::env(CLOCK_ODB)]} {
    stop database "CLOCK_ODB is not set"
  }
  set odb_file $::env(CLOCK_ODB)
  set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root/flow/sdc/kiensa_rde_func.sdc"}]
  set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
  foreach file [list $odb_file $sdc_file $spef_file] {
    if {$file ne "" && ![file readable $file]} {
      stop inputs "$file not readable"
    }
  }

  if {[catch {read_db $odb_file} message]} {
    stop database "$odb_file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    stop database "$odb_file holds no block"
  }

  # HOLD BUFFERS
  # repair_timing names each hold buffer hold<N>, and its other buffers wire,
  # load_slew, input and output. The tree builder names its own clkbuf_*.
  set hold_buffers 0
  set tree_buffers 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *FILLER* [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_buffers
    } elseif {[string match clkbuf_* [$inst getName]]} {
      incr tree_buffers
    }
  }
  if {$cells == 0} {
    stop hold_buffers "no standard cells in $odb_file"
  }
  verdict hold_buffers 1 [format "%d hold buffers, %.2f%% of %d cells (recorded, no limit)" \
    $hold_buffers [expr {100.0 * $hold_buffers / $cells}] $cells]
  if {$tree_buffers == 0} {
    stop tree "$odb_file has no clock tree buffers (clkbuf_*)"
  }

  # SLOW CORNER
  # Only the slow Liberty is read. With a second corner loaded, the latency of
  # the generated clk_core_out mixes corners.
  suppress_message STA 1212
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libraries {*}[glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  if {[llength $libraries] != 15} {
    stop liberty "found [llength $libraries] of 15 ASAP7 SS files in $nldm"
  }
  lappend libraries $nldm/fakeram7_64x256.lib $nldm/fakeregfile_64x64.lib $root/views/kiensa_pll_ss.lib
  foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
      stop liberty "$library: $message"
    }
  }

  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc_file} message]} {
    stop sdc "$sdc_file: $message"
  }
  set_propagated_clock [all_clocks]

  if {$spef_file ne ""} {
    if {[catch {read_spef $spef_file} message]} {
      stop parasitics "$spef_file: $message"
    }

    # A SPEF of another netlist reads without error, so coverage is checked.
    # Drivers of nets without a load (the tree's dummy loads, open outputs)
    # carry no parasitics and are counted apart.
    set handle [file tempfile annotation]
    close $handle
    report_parasitic_annotation -report_unannotated > $annotation
    set handle [open $annotation]
    set text [read $handle]
    close $handle
    file delete $annotation
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      stop parasitics "no annotation report after reading $spef_file"
    }
    if {$partial > 0} {
      stop parasitics "$partial drivers have partial parasitics from $spef_file"
    }
    set block [ord::get_db_block]
    set loaded 0
    set listed 0
    foreach line [split $text "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      incr listed
      set term [expr {[string first / $name] >= 0 ? [$block findITerm $name] : [$block findBTerm $name]}]
      if {$term eq "NULL"} {
        stop parasitics "unannotated driver $name is not in the database"
      }
      set net [$term getNet]
      if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr loaded
      }
    }
    if {$listed != $unannotated} {
      stop parasitics "$unannotated unannotated drivers reported, $listed listed"
    }
    if {$loaded > 0} {
      stop parasitics "$loaded loaded drivers have no parasitics from $spef_file"
    }
    set parasitics SPEF
  } elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE) == 1} {
    # Global route estimates, for a tree judged before detailed routing
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {![grt::have_routes]} {
      stop parasitics "$odb_file holds no global route"
    }
    # The estimate would give the top level's wide wire a fifth of the
    # minimum-width resistance, which the extraction that signs off does not
    # give it (runs/wide_wire.rst), so the rule is off for the estimate.
    set rule [$block findNonDefaultRule clock_top]
    set ruled {}
    if {$rule ne "NULL"} {
      foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $rule} {
          lappend ruled $net
          $net setNonDefaultRule NULL
        }
      }
    }
    estimate_parasitics -global_routing
    set parasitics "global route estimate, [llength $ruled] wide-rule nets at minimum-width resistance"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  sta::worst_slack_cmd max
  puts "clock_tree: $odb_file, slow corner, $parasitics, $tree_buffers tree buffers"

  # HOLD BUFFERS BY CLASS
  # Each chain of hold buffers is counted by the pin it ends on: a scan
  # input, an SRAM input, a register whose launching registers run on
  # another functional clock (such paths meet only on scan_clk in test
  # mode), or a functional path.
  set classes [dict create scan 0 sram 0 crossing 0 functional 0]
  foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set ends {}
    set frontier [list [[$inst findITerm Y] getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} {
          lappend frontier [[[$iterm getInst] findITerm Y] getNet]
        } else {
          lappend ends $iterm
        }
      }
    }
    set start [[$inst findITerm A] getNet]
    while {[set driver [$start getFirstOutput]] ne "NULL" && [regexp {^hold[0-9]+$} [[$driver getInst] getName]]} {
      set start [[[$driver getInst] findITerm A] getNet]
    }
    set class functional
    foreach iterm $ends {
      set end_inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set class scan
        break
      }
      if {[[$end_inst getMaster] isBlock]} {
        set class sram
        break
      }
      set end_clock [get_pins -quiet [$end_inst getName]/CLK]
      if {![llength $end_clock]} {
        continue
      }
      set end_clocks [lsort [lmap clock [get_property $end_clock clocks] {get_name $clock}]]
      set driver [$start getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set launch_pins [get_fanin -to [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
        -startpoints_only -flat]
      foreach pin $launch_pins {
        set launch_inst [$pin instance]
        if {$launch_inst eq "NULL"} {
          continue
        }
        set launch_clock [get_pins -quiet [get_full_name $launch_inst]/CLK]
        if {[llength $launch_clock]
            && [lsort [lmap clock [get_property $launch_clock clocks] {get_name $clock}]] ne $end_clocks} {
          set class crossing
          break
        }
      }
    }
    dict incr classes $class
  }
  verdict hold_classes 1 [format "%d hold buffers: %d on scan links, %d on SRAM inputs, %d on crossings timed together on scan_clk, %d on functional paths (recorded, no limit)" \
    $hold_buffers [dict get $classes scan] [dict get $classes sram] [dict get $classes crossing] [dict get $classes functional]]

  set clock_name clk_core
  if {[llength [sta::find_clock $clock_name]] == 0 || [sta::find_clock $clock_name] eq "NULL"} {
    stop clock "no clock $clock_name in $sdc_file"
  }
  set root_pin [get_pins u_clkrst.u_pll/clk_out]
  set root_ps [arrival_ps $root_pin $clock_name rise max]
  if {$root_ps eq ""} {
    stop clock "no $clock_name arrival at the PLL output u_clkrst.u_pll/clk_out"
  }

  # SINKS
  set sinks {}
  set gates 0
  # SRAM clock pins are taken below, once each.
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[string match fake* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set transition [active_transition $pin]
    if {$transition eq ""} {
      incr gates
      continue
    }
    lappend sinks $pin $transition
  }
  set registers [expr {[llength $sinks] / 2}]
  if {$registers == 0} {
    stop insertion "no $clock_name register clock pins"
  }
  if {$gates > 0} {
    puts "note: $gates clock gates and dividers left out as tree nodes"
  }

  # The FIFO write clocks (wclk) are on rx_clk, so only the SRAM clock pins
  # that clk_core reaches count here. Every SRAM clock pin must see a clock.
  set macro_pins 0
  set unclocked {}
  foreach macro [get_cells -filter "ref_name == fakeram7_64x256 || ref_name == fakeregfile_64x64"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
        continue
      }
      if {[arrival_ps $pin $clock_name rise max] ne ""} {
        lappend sinks $pin rise
        incr macro_pins
      } elseif {[llength [get_property $pin clocks]] == 0} {
        lappend unclocked [get_full_name $pin]
      }
    }
  }
  verdict sram_clocks [expr {[llength $unclocked] == 0 && $macro_pins == 17}] \
    "$macro_pins SRAM clock pins on $clock_name (17 expected), [llength $unclocked] with no clock [lrange $unclocked 0 3]"

  # INSERTION DELAY
  # Late arrivals, so the figure carries the SDC's slow-corner OCV derate.
  set late {}
  set register_late {}
  set late_of [dict create]
  set reset_sync_pin u_clkrst.u_rst_core.u_stage2/CLK
  set middle [dict create]
  set missing {}
  set index 0
  foreach {pin transition} $sinks {
    set is_register [expr {[incr index] <= $registers}]
    set early_ps [arrival_ps $pin $clock_name $transition min]
    set late_ps [arrival_ps $pin $clock_name $transition max]
    if {$late_ps eq "" || $early_ps eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend late [expr {$late_ps - $root_ps}]
    dict set late_of [get_full_name $pin] [expr {$late_ps - $root_ps}]
    if {$is_register && [get_full_name $pin] ne $reset_sync_pin} {
      lappend register_late [expr {$late_ps - $root_ps}]
    }
    dict set middle $pin [expr {($early_ps + $late_ps) / 2 - $root_ps}]
  }
  if {[llength $missing] > 0} {
    verdict insertion/reached 0 "$clock_name has no arrival at [llength $missing] sinks [lrange $missing 0 3]"
  }

  # Each sink's late arrival with its place and clock net, when asked for
  if {[info exists ::env(CLOCK_ARRIVALS)]} {
    set handle [open $::env(CLOCK_ARRIVALS) w]
    puts $handle "pin\tx_um\ty_um\tnet\tlate_ps"
    foreach {pin transition} $sinks {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      set late_ps [arrival_ps $pin $clock_name $transition max]
      if {$late_ps eq ""} {
        continue
      }
      puts $handle [format "%s\t%.2f\t%.2f\t%s\t%.1f" [get_full_name $pin] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [get_full_name [get_nets -of_objects $pin]] [expr {$late_ps - $root_ps}]]
    }
    close $handle
  }
  if {[llength $late] == 0} {
    stop insertion "no $clock_name arrival at any of [expr {[llength $sinks] / 2}] sinks"
  }
  lassign [statistics $late] low mean high
  verdict insertion [expr {$high <= $insertion_limit_ps}] [format \
    "%s at SS from the PLL output over %d register and %d SRAM clock pins: min %.1f, mean %.1f, max %.1f ps (limit %.0f, target %.0f)" \
    $clock_name $registers $macro_pins $low $mean $high $insertion_limit_ps $insertion_target_ps]

  # SKEW
  # The spread of the late arrival is held over the registers, gated ones
  # included. Two kinds of sink lead on purpose and are judged apart: the
  # SRAM clock pins, against the mean of the registers that launch their
  # inputs, and the core reset synchronizer, against the port registers
  # (below). The spread over every sink is recorded beside them.
  lassign [statistics $register_late] register_low register_mean register_high
  verdict skew [expr {$register_high - $register_low <= $skew_limit_ps}] [format \
    "%s at SS over %d registers: %.1f ps from %.1f to %.1f ps (limit %.0f; SRAM clocks and the core reset synchronizer apart)" \
    $clock_name [llength $register_late] [expr {$register_high - $register_low}] $register_low $register_high $skew_limit_ps]
  verdict skew_all 1 [format \
    "%s at SS over %d sinks: %.1f ps from %.1f to %.1f ps (recorded, no limit)" \
    $clock_name [llength $late] [expr {$high - $low}] $low $high]

  # SRAM LEAD
  set inputs_of [dict create clk {addr_in ce_in wd_in we_in} rclk {raddr_in ren_in}]
  set leads {}
  set outside {}
  foreach {pin transition} [lrange $sinks [expr {2 * $registers}] end] {
    set name [get_full_name $pin]
    if {![dict exists $late_of $name]} {
      continue
    }
    set macro [get_full_name [$pin instance]]
    set launch {}
    foreach input [dict get $inputs_of [get_property $pin lib_pin_name]] {
      foreach start [get_fanin -to [get_pins $macro/${input}*] -startpoints_only -flat] {
        set clock_pin [get_full_name $start]
        if {[dict exists $late_of $clock_pin]} {
          lappend launch [dict get $late_of $clock_pin]
        } elseif {[$start instance] ne "NULL" && [dict exists $late_of [get_full_name [$start instance]]/CLK]} {
          lappend launch [dict get $late_of [get_full_name [$start instance]]/CLK]
        }
      }
    }
    if {![llength $launch]} {
      stop sram_lead "no launch register found for $name"
    }
    set lead [expr {[lindex [statistics $launch] 1] - [dict get $late_of $name]}]
    lappend leads $lead
    if {$lead < $sram_lead_low_ps || $lead > $sram_lead_high_ps} {
      lappend outside [format "%s %.1f" $name $lead]
    }
  }
  if {![llength $leads]} {
    stop sram_lead "no SRAM clock pin measured"
  }
  lassign [statistics $leads] lead_low lead_mean lead_high
  verdict sram_lead [expr {[llength $outside] == 0}] [format \
    "%d SRAM clock pins lead their launch registers' mean by %.1f to %.1f ps, mean %.1f (window %.0f to %.0f) %s" \
    [llength $leads] $lead_low $lead_high $lead_mean $sram_lead_low_ps $sram_lead_high_ps [lrange $outside 0 3]]

  # FORWARDED CLOCK
  # Both sides are taken midway between early and late arrival, as the port
  # budgets count from that mean.
  set register_of [dict create]
  foreach {pin transition} $sinks {
    dict set register_of [get_full_name [$pin instance]] $pin
  }
  set egress_outputs [get_ports {eg0_* eg1_* occ_*} -filter "direction == output"]
  set egress_inputs [get_ports {eg0_* eg1_*} -filter "direction == input"]
  if {[llength $egress_outputs] == 0 || [llength $egress_inputs] == 0} {
    stop clock_out "egress ports not found"
  }
  set egress [dict create]
  foreach pin [get_fanin -to $egress_outputs -startpoints_only -flat] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [dict exists $register_of [get_full_name $instance]]} {
      dict set egress [get_full_name $instance] launch
    }
  }
  foreach pin [get_fanout -from $egress_inputs -endpoints_only -flat] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [dict exists $register_of [get_full_name $instance]]} {
      dict set egress [get_full_name $instance] capture
    }
  }
  set arrivals {}
  foreach name [dict keys $egress] {
    set pin [dict get $register_of $name]
    if {[dict exists $middle $pin]} {
      lappend arrivals [dict get $middle $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    stop clock_out "no $clock_name arrival at any egress flop"
  }
  set port_pin [sta::get_port_pin [get_ports clk_core_out]]
  set port_early [arrival_ps $port_pin clk_core_out rise min]
  set port_late [arrival_ps $port_pin clk_core_out rise max]
  if {$port_early eq "" || $port_late eq ""} {
    stop clock_out "no clk_core_out arrival at its port"
  }
  set port_ps [expr {($port_early + $port_late) / 2 - $root_ps}]
  lassign [statistics $arrivals] low mean high
  set before_port [expr {$port_ps - $low}]
  set after_port [expr {$high - $port_ps}]
  verdict clock_out [expr {abs($before_port) <= $clock_out_limit_ps && abs($after_port) <= $clock_out_limit_ps}] [format \
    "clk_core_out port at %.1f ps, %+.1f ps from the earliest and %+.1f ps from the latest of %d egress flops (%.1f to %.1f ps, mean %.1f; limit %.0f each)" \
    $port_ps $before_port [expr {-$after_port}] [llength $arrivals] $low $high $mean $clock_out_limit_ps]

  # CORE RESET SYNCHRONIZER
  # It leads the port registers, midway between early and late as above, so
  # that its clear has more of the cycle and it stays inside the port skew.
  set reset_pin [get_pins -quiet $reset_sync_pin]
  if {![llength $reset_pin] || ![dict exists $middle $reset_pin]} {
    stop reset_lead "no $clock_name arrival at $reset_sync_pin"
  }
  set reset_lead [expr {$mean - [dict get $middle $reset_pin]}]
  verdict reset_lead [expr {$reset_lead >= $reset_lead_low_ps && $reset_lead <= $reset_lead_high_ps}] [format \
    "%s at %.1f ps, %.1f ps ahead of the mean of the egress flops (window %.0f to %.0f)" \
    $reset_sync_pin [dict get $middle $reset_pin] $reset_lead $reset_lead_low_ps $reset_lead_high_ps]
}

# A Tcl error inside the measurement is a failure too.
if {[catch measure message]} {
  stop clock_tree $message
}
if {$failures > 0} {
  puts "clock_tree: FAIL, $failures failed"
  exit 1
}
puts "clock_tree: PASS"
