# INPUTS
foreach name {WIDE_WIRE_ODB WIDE_WIRE_OUT FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 1040 "$name is not set."
  }
}
set odb_file $::env(WIDE_WIRE_ODB)
if { ![file isfile $odb_file] } {
  utl::error FLW 1041 "No database at $odb_file."
}
set out_dir $::env(WIDE_WIRE_OUT)
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
suppress_message STA 1212
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{SLVT,LVT,RVT}_SS_nldm_2*]] {
  read_liberty $lib
}
read_db $odb_file
source [file join [file dirname [info script]] .. setup.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TEST NETS
# Each case is a buffer driving a buffer over one straight wire, in the open
# area north of the ring macros (M6) and in the channel between ring 0 and
# ring 1 (M7). Wires run midway between the straps of their own layer.
# Columns: net, layer, rule, driver origin x and y (um), pin to pin length.
create_ndr -name wide_wire -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set wide_rule [$block findNonDefaultRule wide_wire]

set cases {
  m6_min  M6 {}        239.976 113.67 100.008
  m6_wide M6 wide_wire 239.976 124.47 100.008
  m7_min  M7 {}        191.268 77.76  99.9
  m7_wide M7 wide_wire 196.668 77.76  99.9
}

set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

# The via stacks land on the centre of the tallest M1 bar of each pin. Those
# bars are centred on the cell height, so R0 and MX rows give the same point.
proc bar_centre { mterm } {
  set best {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { $best == "" || [$box getDY] > [$best getDY] } {
        set best $box
      }
    }
  }
  return [list [expr { ([$best xMin] + [$best xMax]) / 2 }] \
            [expr { ([$best yMin] + [$best yMax]) / 2 }]]
}
lassign [bar_centre [$buffer findMTerm Y]] out_x out_y
lassign [bar_centre [$buffer findMTerm A]] in_x in_y
set half_height [expr { [$buffer getHeight] / 2 }]
if { $out_y != $half_height || $in_y != $half_height } {
  utl::error FLW 1042 "Pin bars of [$buffer getName] are not centred on the cell height."
}

proc row_at { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] } {
      return $row
    }
  }
  utl::error FLW 1043 "No row starts at y [kiensa_um $y] under x [kiensa_um $x]."
}

proc place_buffer { name master x y } {
  set row [row_at $x $y]
  set site [[$row getSite] getWidth]
  set x0 [[$row getBBox] xMin]
  if { ($x - $x0) % $site != 0 } {
    utl::error FLW 1044 "$name at x [kiensa_um $x] is off the site grid."
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set test_nets {}
foreach {name layer rule x y length} $cases {
  set x [kiensa_dbu $x]
  set y [kiensa_dbu $y]
  set length [kiensa_dbu $length]
  if { $layer == "M6" } {
    set load_x [expr { $x + $out_x - $in_x + $length }]
    set load_y $y
  } else {
    set load_x [expr { $x + $out_x - $in_x }]
    set load_y [expr { $y + $length }]
  }
  set driver [place_buffer ${name}_driver $buffer $x $y]
  set load [place_buffer ${name}_load $buffer $load_x $load_y]
  set x_low [[$driver getBBox] xMin]
  set y_low [[$driver getBBox] yMin]
  set x_high [[$load getBBox] xMax]
  set y_high [[$load getBBox] yMax]
  foreach macro $macros {
    set box [$macro getBBox]
    if { $x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin] } {
      utl::error FLW 1051 "$name crosses macro [$macro getName]."
    }
  }
  set net [odb::dbNet_create $block $name]
  [$driver findITerm Y] connect $net
  [$load findITerm A] connect $net
  foreach inst [list $driver $load] {
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
  }
  if { $rule != "" } {
    assign_ndr -ndr $rule -net $name
  }
  dict set test_nets $name [list $layer $rule $driver $load \
                              [expr { $x + $out_x }] [expr { $y + $out_y }] \
                              [expr { $load_x + $in_x }] [expr { $load_y + $in_y }]]
}

# GLOBAL ROUTE ESTIMATE
# A clock on each driver pin makes the test nets clock nets, so that the
# clock layer range asks the router for M6 and M7. No SDC is read, so every
# other net is routed in the signal range.
dict for {name entry} $test_nets {
  create_clock -name $name -period 1.0 [get_pins ${name}_driver/Y]
}
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -congestion_iterations 30 -allow_congestion -verbose

# The estimator's debug trace gives the layer, length, resistance and
# capacitance of every segment that it builds. It covers the whole block, so
# it goes to a file of its own, in ohms and fF.
set_cmd_units -resistance ohm -capacitance fF
set_debug_level EST est_rc 1
utl::redirectFileBegin $out_dir/global_route_trace.log
estimate_parasitics -global_routing -spef_file $out_dir/global_route.spef
utl::redirectFileEnd
set_debug_level EST est_rc 0

set routed {}
set trace [open $out_dir/global_route_trace.log]
while { [gets $trace line] >= 0 } {
  if { [regexp {\] ([^ :]+):\d+ -> [^ :]+:\d+ ([0-9.]+)u layer=(\d+) r=([0-9.]+) c=([0-9.]+)$} \
          $line -> name length layer ohms femto] && [dict exists $test_nets $name] } {
    set layer [[$tech findRoutingLayer $layer] getName]
    if { ![dict exists $routed $name $layer] } {
      dict set routed $name $layer {length 0.0 ohms 0.0 femto 0.0}
    }
    foreach {key value} [list length $length ohms $ohms femto $femto] {
      dict set routed $name $layer $key [expr { [dict get $routed $name $layer $key] + $value }]
    }
  }
}
close $trace

dict for {name entry} $test_nets {
  set wanted [lindex $entry 0]
  if { ![dict exists $routed $name $wanted] } {
    utl::error FLW 1045 "The global route estimate holds no $wanted segment of $name."
  }
  dict for {layer figures} [dict get $routed $name] {
    puts [format "ROUTED %-8s %s %8.2f um %9.2f ohm %8.3f fF" $name $layer \
            [dict get $figures length] [dict get $figures ohms] [dict get $figures femto]]
  }
  report_net -digits 3 $name
}

# DRAWN WIRES
# Each wire is a via stack from the driver pin, one straight segment on the
# test layer (with the rule's width where a rule is named) and a via stack
# down to the load pin.
set stack {}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} {
  lappend stack [$tech findVia $name]
}

dict for {name entry} $test_nets {
  lassign $entry layer rule driver load x0 y0 x1 y1
  set net [$block findNet $name]
  set vias {}
  foreach via $stack {
    lappend vias $via
    if { [[$via getTopLayer] getName] == $layer } {
      break
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer M1] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addITerm [$driver findITerm Y]
  foreach via $vias {
    set junction [$encoder addTechVia $via]
  }
  if { $rule == "" } {
    $encoder newPath $junction ROUTED
  } else {
    $encoder newPath $junction ROUTED [$wide_rule getLayerRule [$tech findLayer $layer]]
  }
  set junction [$encoder addPoint $x1 $y1]
  $encoder newPath $junction ROUTED
  foreach via [lreverse $vias] {
    $encoder addTechVia $via
  }
  $encoder addITerm [$load findITerm A]
  $encoder end
}

proc wire_segments { net layer } {
  set segments {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set box [$shape cget -shape]
      if { ![$box isVia] && [[$box getTechLayer] getName] == $layer } {
        set dx [expr { [$box xMax] - [$box xMin] }]
        set dy [expr { [$box yMax] - [$box yMin] }]
        lappend segments [list [expr { min($dx, $dy) }] [expr { max($dx, $dy) }]]
      }
    }
  }
  return $segments
}

set shape_length {}
set drawn_width {}
dict for {name entry} $test_nets {
  lassign $entry layer rule
  set net [$block findNet $name]
  if { [$net getWire] == "NULL" } {
    utl::error FLW 1046 "$name has no wire."
  }
  set segments [wire_segments $net $layer]
  if { [llength $segments] != 1 } {
    utl::error FLW 1047 "$name holds [llength $segments] segments on $layer, not one."
  }
  lassign [lindex $segments 0] width extent
  if { $rule == "" } {
    set expected [[$tech findLayer $layer] getWidth]
  } else {
    set expected [[$wide_rule getLayerRule [$tech findLayer $layer]] getWidth]
  }
  if { $width != $expected } {
    utl::error FLW 1048 "$name is [kiensa_um $width] um wide on $layer, not [kiensa_um $expected]."
  }
  # The shape runs half a width past each via centre.
  dict set drawn_width $name $width
  dict set shape_length $name $extent
  puts [format "WIRE %-8s %s width %.3f um, %.3f um between via centres, shape %.3f um" \
          $name $layer [kiensa_um $width] [kiensa_um [expr { $extent - $width }]] [kiensa_um $extent]]
}

# EXTRACTION
# As sign-off extracts: the kit's rules, one corner, and the kit's cut
# resistances, because the rules hold none.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/extracted.spef

# FIGURES
# Totals are summed over the SPEF section of each net, every resistor and
# every capacitor to ground or to another net, in ohms and fF. The largest
# resistor of each net is its straight wire, and the vias and pin stubs make
# up the rest.
proc spef_totals { file names } {
  set ohms 1.0
  set femto 1.0
  set keys {}
  foreach name $names {
    dict set keys $name $name
  }
  set net ""
  set part ""
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    set fields [regexp -all -inline {\S+} $line]
    set head [lindex $fields 0]
    if { $head == "*R_UNIT" } {
      set ohms [expr { [lindex $fields 1] * ([lindex $fields 2] == "KOHM" ? 1000.0 : 1.0) }]
    } elseif { $head == "*C_UNIT" } {
      set femto [expr { [lindex $fields 1] * ([lindex $fields 2] == "PF" ? 1000.0 : 1.0) }]
    } elseif { [llength $fields] == 2 && [lsearch -exact $names [lindex $fields 1]] >= 0 } {
      dict set keys $head [lindex $fields 1]
    } elseif { $head == "*D_NET" } {
      set net ""
      if { [dict exists $keys [lindex $fields 1]] } {
        set net [dict get $keys [lindex $fields 1]]
        set resistance($net) 0.0
        set largest($net) 0.0
        set capacitance($net) 0.0
      }
    } elseif { $net == "" } {
      continue
    } elseif { $head == "*END" } {
      set net ""
    } elseif { [string index $head 0] == "*" } {
      set part $head
    } elseif { $part == "*RES" && [llength $fields] == 4 } {
      set resistance($net) [expr { $resistance($net) + [lindex $fields 3] }]
      set largest($net) [expr { max($largest($net), [lindex $fields 3]) }]
    } elseif { $part == "*CAP" && [llength $fields] in {3 4} } {
      set capacitance($net) [expr { $capacitance($net) + [lindex $fields end] }]
    }
  }
  close $channel

  set totals {}
  foreach name $names {
    if { ![info exists resistance($name)] } {
      utl::error FLW 1049 "$file holds no parasitics for $name."
    }
    if { $resistance($name) <= 0 || $capacitance($name) <= 0 } {
      utl::error FLW 1050 "$file gives $name no resistance or no capacitance."
    }
    dict set totals $name [list [expr { $resistance($name) * $ohms }] \
                             [expr { $largest($name) * $ohms }] \
                             [expr { $capacitance($name) * $femto }]]
  }
  return $totals
}

# Per-um figures are taken on the test layer alone. The global route
# segments run between gcell centres, and extraction charges the whole drawn
# shape, so each method is divided by its own length. Extraction puts all
# the capacitance of these nets on the two ends of the wire, so its total is
# used.
set names [dict keys $test_nets]
set rows {}
foreach {method file} [list global_route $out_dir/global_route.spef extracted $out_dir/extracted.spef] {
  set totals [spef_totals $file $names]
  dict for {name entry} $test_nets {
    set layer [lindex $entry 0]
    lassign [dict get $totals $name] total_ohms largest_ohms total_femto
    if { $method == "global_route" } {
      set wire_length [dict get $routed $name $layer length]
      set wire_ohms [dict get $routed $name $layer ohms]
      set wire_femto [dict get $routed $name $layer femto]
    } else {
      set wire_length [kiensa_um [dict get $shape_length $name]]
      set wire_ohms $largest_ohms
      set wire_femto $total_femto
    }
    set width [kiensa_um [dict get $drawn_width $name]]
    set drawn [expr { [[$tech findLayer $layer] getResistance] / $width }]
    lappend rows [list $method $name [format %.3f $width] [format %.3f $drawn] \
                    [format %.2f $wire_length] [format %.2f $wire_ohms] \
                    [format %.3f [expr { $wire_ohms / $wire_length }]] \
                    [format %.4f [expr { $wire_femto / $wire_length }]] \
                    [format %.2f $total_ohms] [format %.3f $total_femto]]
  }
}

set table [open $out_dir/wide_wire.tsv w]
puts $table [join {method net width_um drawn_ohm_per_um wire_um wire_ohms ohm_per_um fF_per_um
                     total_ohms total_fF} "\t"]
foreach row $rows {
  puts $table [join $row "\t"]
  puts "FIGURES [join $row { }]"
}
close $table
