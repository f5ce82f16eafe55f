# STAGE TABLE
# One row per stage: name, cell, wire (um) from its output to the next row's
# cell, layer, lumped side load and side pins at its output. A cell field can
# list alternatives (|) or a pattern, and the one that brings the end of the
# path earliest is kept. Every stage of one name takes the cell chosen on the
# first path that has it. A side load is a list of terms in fF or of wire on
# the row's layer (85um). Side pins are a count of the next row's cell, or
# pairs of count and stage (or cell). A layer pair takes the mean of the two.
# The rows follow the tree as built, as read from the tree stage's first
# database of the trial (4_1_cts.odb). A wire is the Manhattan distance
# between the two pins, and the side load is the rest of the net, taken as
# the rectilinear spanning tree of its pins.
set tree {
  {pll      -                          6.6    M6/M7  {}        0}
  {mux      AO22x2_ASAP7_75t_SL        2.4    M6/M7  {}        0}
  {trunk0   BUFx16f_ASAP7_75t_SL       125.1  M6/M7  {}        0}
  {trunk1   BUFx16f_ASAP7_75t_SL       126.2  M6/M7  {}        0}
}

set paths [dict create]
dict set paths free_near [concat $tree {
  {root     BUFx24_ASAP7_75t_SL        91.9   M6/M7  {312.4um} {3}}
  {level2   BUFx24_ASAP7_75t_SL        14.6   M6/M7  {123.3um} {8 gate 1 level3 1 tap}}
  {tap      BUFx16f_ASAP7_75t_SL       6.9    M6/M7  {10.7um}  {1}}
  {levela   BUFx16f_ASAP7_75t_SL       21.8   M6/M7  {31.4um}  {6}}
  {leaf     BUFx16f_ASAP7_75t_SL       1.0    M2/M3  {19.1um}  {14 reg 1 CKINVDCx12_ASAP7_75t_L}}
  {reg      SDFHx1_ASAP7_75t_L         0      -      {}        0}
}]
dict set paths free_far [concat $tree {
  {root     BUFx24_ASAP7_75t_SL        132.4  M6/M7  {272.0um} {3}}
  {level2   BUFx24_ASAP7_75t_SL        43.7   M6/M7  {292.3um} {9 fifobuf 2 tap 1 ICGx4_ASAP7_75t_SL 1 gate}}
  {level3   BUFx24_ASAP7_75t_SL        32.4   M6/M7  {30.6um}  {1}}
  {tap      BUFx16f_ASAP7_75t_SL       28.3   M6/M7  {54.7um}  {3}}
  {levela   BUFx16f_ASAP7_75t_SL       24.0   M6/M7  {66.5um}  {9 leaf 1 CKINVDCx20_ASAP7_75t_SL}}
  {leaf     BUFx16f_ASAP7_75t_SL       49.4   M2/M3  {12.4um}  {5 reg 1 CKINVDCx16_ASAP7_75t_L}}
  {reg      SDFHx1_ASAP7_75t_L         0      -      {}        0}
}]
dict set paths gated_lane [concat $tree {
  {root     BUFx24_ASAP7_75t_SL        54.3   M6/M7  {350.1um} {3}}
  {level2   BUFx24_ASAP7_75t_SL        73.5   M6/M7  {38.9um}  {1}}
  {level3   BUFx24_ASAP7_75t_SL        62.2   M6/M7  {104.5um} {2 ICGx2_ASAP7_75t_SL 2 tap 1 ringbuf}}
  {gate     ICGx3_ASAP7_75t_SL         11.2   M6/M7  {49.1um}  {1}}
  {levela   BUFx16f_ASAP7_75t_SL       38.9   M6/M7  {73.5um}  {3 leaf 1 CKINVDCx8_ASAP7_75t_L}}
  {leaf     BUFx16f_ASAP7_75t_SL       52.8   M2/M3  {21.1um}  {10 reg 1 CKINVDCx12_ASAP7_75t_SL}}
  {reg      SDFHx1_ASAP7_75t_L         0      -      {}        0}
}]
dict set paths gated_egress [concat $tree {
  {root     BUFx24_ASAP7_75t_SL        125.8  M6/M7  {278.5um} {3}}
  {level2   BUFx24_ASAP7_75t_SL        48.1   M6/M7  {115.0um} {3 ICGx2_ASAP7_75t_SL 2 tap 1 ringbuf}}
  {level3   BUFx24_ASAP7_75t_SL        41.6   M6/M7  {94.7um}  {6 ICGx2_ASAP7_75t_SL 2 gate 2 tap 1 ringbuf}}
  {gate     ICGx3_ASAP7_75t_SL         12.1   M6/M7  {14.4um}  {1}}
  {levela   BUFx16f_ASAP7_75t_SL       14.7   M6/M7  {36.1um}  {4}}
  {leaf     BUFx16f_ASAP7_75t_SL       31.9   M2/M3  {58.3um}  {25 reg 1 INVx3_ASAP7_75t_SL}}
  {reg      SDFHx1_ASAP7_75t_L         0      -      {}        0}
}]
dict set paths sram_ring [concat $tree {
  {root     BUFx24_ASAP7_75t_SL        125.8  M6/M7  {278.5um} {3}}
  {level2   BUFx24_ASAP7_75t_SL        48.1   M6/M7  {115.0um} {3 ICGx2_ASAP7_75t_SL 2 tap 1 ringbuf}}
  {level3   BUFx24_ASAP7_75t_SL        42.4   M6/M7  {93.9um}  {6 ICGx2_ASAP7_75t_SL 3 gate 2 tap}}
  {ringbuf  BUFx12f_ASAP7_75t_SL       23.7   M6/M7  {22.3um}  {1}}
  {ram      fakeram7_64x256            0      -      {}        0}
}]
dict set paths sram_fifo [concat $tree {
  {root     BUFx24_ASAP7_75t_SL        132.4  M6/M7  {272.0um} {3}}
  {level2   BUFx24_ASAP7_75t_SL        122.6  M6/M7  {213.4um} {8 fifobuf 2 tap 1 ICGx4_ASAP7_75t_SL 1 gate 1 level3}}
  {fifobuf  BUFx12f_ASAP7_75t_SL       3.8    M6/M7  {}        0}
  {regfile  fakeregfile_64x64          0      -      {}        0}
}]

set titles {
  free_near    "free-running register, nearest on the shortest tap (tap10)"
  free_far     "free-running register, farthest on the latest tap (tap0)"
  gated_lane   "gated register behind g_lane[1]"
  gated_egress "gated register behind u_egress1 head gate"
  sram_ring    "SRAM clk, ring pair 2 (g_ring[4])"
  sram_fifo    "SRAM rclk, FIFO bank 4"
}

# Logic and wire from the launch register to the gate's ENA
set enable_logic {AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L}
set enable_wire {30 M2/M3}

set insertion_limit 350
set insertion_target 320
set sram_lead_target 60
set pi_sections 5

proc fail { message } {
  puts stderr "clock_budget: $message"
  exit 1
}

proc read_text { path } {
  if { ![file readable $path] } {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc figure { text pattern what } {
  if { ![regexp -line -- $pattern $text -> value] } {
    fail "no $what found"
  }
  return $value
}

# KIT, VIEWS AND SCRATCH
# The cell choices link the model again for every alternative. OpenROAD
# stopped partway through them with ORD-2008 (unknown master term type), so
# the model runs in OpenSTA alone.
if { [llength [info commands ord::get_db]] } {
  fail "run with sta -exit, not openroad"
}

if { ![info exists ::env(FLOW_HOME)] } {
  fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set repo [file normalize [file join [file dirname [info script]] .. ..]]
set scratch /tmp
if { [info exists ::env(BUDGET_DIR)] } {
  set scratch $::env(BUDGET_DIR)
}
file mkdir $scratch

set liberties [list \
  $nldm/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $nldm/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $nldm/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $nldm/fakeram7_64x256.lib \
  $nldm/fakeregfile_64x64.lib]
# The kit's simple-gate files warn about every timing group on an output pin.
suppress_msg 1212
foreach liberty $liberties {
  if { ![file readable $liberty] } {
    fail "no Liberty $liberty"
  }
  read_liberty $liberty
}

# CONSTRAINTS
set sdc_text [read_text [file join $repo flow sdc kiensa_rde_flow.sdc]]
set period [figure $sdc_text {^create_clock -name clk_core -period ([0-9.]+) } "clk_core period"]
set cell_derate [figure $sdc_text {^set_timing_derate -late ([0-9.]+) -cell_delay\s*$} "late cell derate"]
set net_derate [figure $sdc_text {^set_timing_derate -late ([0-9.]+) -net_delay\s*$} "late net derate"]
set uncertainty [figure $sdc_text {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks \{?clk_core[ \}]} \
  "clk_core setup uncertainty"]

# PLL OUTPUT TRANSITION
proc liberty_group { text header } {
  set start [string first $header $text]
  if { $start < 0 } {
    return ""
  }
  set open [string first "\{" $text $start]
  set depth 0
  for { set i $open } { $i < [string length $text] } { incr i } {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return [string range $text $start $i]
        }
      }
    }
  }
  return ""
}

set pll_view [file join $repo views kiensa_pll_ss.lib]
set pll_text [read_text $pll_view]
if { [figure $pll_text {time_unit : "([^"]+)"} "time unit of the PLL view"] ne "1ps" } {
  fail "$pll_view is not in ps"
}
# clk_out has no arc in the stand-in view, so STA would give it no slew.
# Until the view has one, the chain takes the view's lock transition.
set slew_pattern {rise_transition\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([0-9.]+)"}
set input_slew ""
foreach pll_pin {clk_out lock} {
  set group [liberty_group $pll_text "pin ($pll_pin)"]
  if { [regexp -- $slew_pattern $group -> input_slew] } {
    break
  }
}
if { $input_slew eq "" } {
  fail "no output transition in $pll_view"
}

# LAYERS
# setRC.tcl is in the kit's Liberty units, kohm and fF per um.
set rc_text [read_text $platform/setRC.tcl]
set layer_rc [dict create]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set pattern "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)"
  if { ![regexp -line -- $pattern $rc_text -> resistance capacitance] } {
    fail "no RC figures for $layer in setRC.tcl"
  }
  dict set layer_rc $layer [list [expr { $resistance * 1000.0 }] $capacitance]
}
if { ![regexp -line -- {^set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $rc_text \
        -> resistance capacitance] } {
  fail "no clock wire figures in setRC.tcl"
}
set clock_wire_rc [list [expr { $resistance * 1000.0 }] $capacitance]

set widths [dict create]
set layer ""
foreach line [split [read_text $platform/lef/asap7_tech_1x_201209.lef] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
    set layer $name
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
    set layer ""
  } elseif { $layer ne "" && ![dict exists $widths $layer]
             && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width] } {
    dict set widths $layer $width
  }
}
foreach layer [dict keys $layer_rc] {
  if { ![dict exists $widths $layer] } {
    fail "no width for $layer in the tech LEF"
  }
}

set flat_rc {}
proc wire_rc { layer } {
  if { [llength $::flat_rc] } {
    return $::flat_rc
  }
  set resistance 0.0
  set capacitance 0.0
  set parts [split $layer /]
  foreach part $parts {
    if { ![dict exists $::layer_rc $part] } {
      fail "no RC figures for layer $part"
    }
    lassign [dict get $::layer_rc $part] r c
    set resistance [expr { $resistance + $r / [llength $parts] }]
    set capacitance [expr { $capacitance + $c / [llength $parts] }]
  }
  return [list $resistance $capacitance]
}

proc side_cap { terms layer } {
  set total 0.0
  foreach term $terms {
    if { [regexp {^([0-9.]+)um$} $term -> length] } {
      set total [expr { $total + $length * [lindex [wire_rc $layer] 1] }]
    } elseif { [string is double -strict $term] } {
      set total [expr { $total + $term }]
    } else {
      fail "side load term $term is neither fF nor um"
    }
  }
  return $total
}

# CELLS
proc cell_options { field } {
  set options {}
  foreach item [split $field |] {
    set found [get_lib_cells -quiet */$item]
    if { ![llength $found] } {
      fail "no cell $item in the Liberty read"
    }
    set names {}
    foreach cell $found {
      lappend names [get_property $cell name]
    }
    foreach name [lsort -dictionary $names] {
      if { [lsearch -exact $options $name] < 0 } {
        lappend options $name
      }
    }
  }
  return $options
}

proc cell_pins { cell } {
  switch -glob -- $cell {
    BUF*          { return {A Y} }
    INV*          -
    CKINV*        { return {A Y} }
    AO22*         { return {A1 Y} }
    ICG*          { return {CLK GCLK} }
    SDFH*         { return {CLK QN} }
    AND2*         { return {A Y} }
    fakeram7_*    { return {clk {}} }
    fakeregfile_* { return {rclk {}} }
  }
  fail "no clock pins known for $cell"
}

proc pin_cap { cell pin } {
  set lib_pin [get_lib_pins -quiet */$cell/$pin]
  if { ![llength $lib_pin] } {
    fail "no pin $pin on $cell"
  }
  set cap [get_property $lib_pin capacitance]
  if { ![string is double -strict $cap] } {
    fail "no capacitance on $cell/$pin"
  }
  return $cap
}

set stage_field [dict create]
set stage_owner [dict create]
dict for {path rows} $paths {
  set last [expr { [llength $rows] - 1 }]
  set index -1
  foreach row $rows {
    incr index
    if { [llength $row] != 6 } {
      fail "row {$row} of $path does not have six fields"
    }
    lassign $row stage field wire layer side pins
    if { ![string is double -strict $wire] || $wire < 0 } {
      fail "wire of $path/$stage is not a length"
    }
    if { ($index == 0) != ($field eq "-") } {
      fail "$path must start at the PLL pin (cell -) and only there"
    }
    if { $index == $last && $wire > 0 } {
      fail "$path ends in $stage, which can drive no wire"
    }
    if { [llength $pins] == 1 && ![string is integer -strict $pins] } {
      fail "side pins of $path/$stage are not a count"
    }
    if { ![dict exists $stage_field $stage] } {
      dict set stage_field $stage $field
      dict set stage_owner $stage $path
    } elseif { [dict get $stage_field $stage] ne $field } {
      fail "$stage has another cell on $path than on [dict get $stage_owner $stage]"
    }
    if { $field ne "-" } {
      cell_options $field
    }
  }
}

foreach path {free_near free_far} {
  if { ![dict exists $paths $path] } {
    fail "the stage table has no path $path"
  }
}

proc stage_cell { stage choices } {
  if { [dict exists $choices $stage] } {
    return [dict get $choices $stage]
  }
  set field [dict get $::stage_field $stage]
  if { $field eq "-" } {
    return -
  }
  return [lindex [cell_options $field] 0]
}

# Rows with their chosen cells and side pins as count and cell pairs
proc resolve { rows choices } {
  set cells [lmap row $rows {stage_cell [lindex $row 0] $choices}]
  set resolved {}
  foreach row $rows cell $cells next [lrange $cells 1 end] {
    lassign $row stage field wire layer side pins
    set pairs {}
    if { [llength $pins] == 1 } {
      if { $pins > 0 } {
        set pairs [list $pins $next]
      }
    } else {
      foreach {count ref} $pins {
        if { [dict exists $::stage_field $ref] } {
          set ref [stage_cell $ref $choices]
        } elseif { [llength [cell_options $ref]] != 1 } {
          fail "side pin $ref of $stage names more than one cell"
        }
        lappend pairs $count $ref
      }
    }
    lappend resolved [list $stage $cell $wire $layer $side $pairs]
  }
  return $resolved
}

# NETLIST AND PARASITICS
# A net as a distributed RC of pi sections from the driver to its main load,
# with the side load lumped at the driver and every side pin tied there.
proc rc_net { net driver load length layer side_fF sides } {
  lassign $driver driver_node driver_conn
  set conns [list $driver_conn]
  set caps {}
  set resistors {}
  if { $length > 0 } {
    lassign [wire_rc $layer] r c
    set sections $::pi_sections
    set segment [expr { double($length) / $sections }]
    set nodes [list $driver_node]
    for { set k 1 } { $k < $sections } { incr k } {
      lappend nodes $net:$k
    }
    lappend nodes [lindex $load 0]
    for { set k 0 } { $k <= $sections } { incr k } {
      set share [expr { ($k == 0 || $k == $sections) ? 0.5 : 1.0 }]
      lappend caps [list [lindex $nodes $k] [expr { $share * $c * $segment }]]
    }
    for { set k 0 } { $k < $sections } { incr k } {
      lappend resistors [list [lindex $nodes $k] [lindex $nodes [expr { $k + 1 }]] \
                           [expr { $r * $segment }]]
    }
  } elseif { $load ne "" } {
    lappend resistors [list $driver_node [lindex $load 0] 0.001]
  }
  if { $load ne "" } {
    lappend conns [lindex $load 1]
  }
  if { $side_fF > 0 } {
    lappend caps [list $driver_node $side_fF]
  }
  foreach side $sides {
    lappend conns [lindex $side 1]
    lappend resistors [list $driver_node [lindex $side 0] 0.001]
  }

  set total 0.0
  foreach cap $caps {
    set total [expr { $total + [lindex $cap 1] }]
  }
  set text "*D_NET $net [format %.4f $total]\n*CONN\n[join $conns \n]\n"
  if { [llength $caps] } {
    append text "*CAP\n"
    set k 0
    foreach cap $caps {
      append text "[incr k] [lindex $cap 0] [format %.5f [lindex $cap 1]]\n"
    }
  }
  append text "*RES\n"
  set k 0
  foreach resistor $resistors {
    lassign $resistor from to value
    append text "[incr k] $from $to [format %.4f $value]\n"
  }
  append text "*END\n\n"
  return $text
}

proc pin_conn { inst pin cell direction } {
  return [list $inst:$pin "*I $inst:$pin $direction *D $cell"]
}

proc spef_header { design } {
  return [join [list \
    {*SPEF "IEEE 1481-1998"} "*DESIGN \"$design\"" {*DATE "-"} {*VENDOR "-"} \
    {*PROGRAM "clock_budget.tcl"} {*VERSION "1"} {*DESIGN_FLOW "PIN_CAP NONE"} \
    {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER [ ]} \
    {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} ""] "\n"]
}

proc write_text { path text } {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc arrival { pin } {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if { ![string is double -strict $value] } {
    fail "no arrival at $pin"
  }
  return $value
}

proc slew { pin } {
  set value [get_property [get_pins $pin] slew_max_rise]
  if { ![string is double -strict $value] } {
    fail "no slew at $pin"
  }
  return $value
}

# Outputs left open (side pins, register QN) count as unannotated drivers.
proc check_annotation { what } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found 0 partially unannotated drivers} $annotation] } {
    fail "$what is partly annotated: $annotation"
  }
  foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if { $pin eq "" || [string match Found* $pin] } {
      continue
    }
    if { [[get_pins $pin] net] ne "NULL" } {
      fail "$what has no parasitics on the net of $pin"
    }
  }
}

# Builds every path as its own chain from its own input port, times it and
# gives per stage: stage, cell, layer, wire, load, slew, cell delay, wire
# delay and arrival at the next cell's input.
proc time_paths { paths } {
  set ports {}
  set wires {}
  set cells {}
  set spef [spef_header clock_budget]
  dict for {path rows} $paths {
    set port clk_$path
    lappend ports $port
    set count [llength $rows]
    set input_net $port
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $rows $i] stage cell wire layer side pairs
      set inst ${path}_$stage
      set net ${inst}_y
      if { $i == 0 } {
        set net $port
        set driver [list $port "*P $port I"]
      } else {
        lassign [cell_pins $cell] in out
        set connections [list ".$in\($input_net\)"]
        if { [string match AO22* $cell] } {
          lappend connections ".A2(1'b1)" ".B1(1'b0)" ".B2(1'b0)"
        }
        if { $i < $count - 1 } {
          lappend connections ".$out\($net\)"
          lappend wires $net
          set driver [pin_conn $inst $out $cell O]
        }
        lappend cells "  $cell $inst ([join $connections {, }]);"
      }
      if { $i == $count - 1 } {
        continue
      }

      lassign [lindex $rows [expr { $i + 1 }]] next_stage next
      set load [pin_conn ${path}_$next_stage [lindex [cell_pins $next] 0] $next I]
      set sides {}
      set k 0
      foreach {side_count side_cell} $pairs {
        set side_in [lindex [cell_pins $side_cell] 0]
        for { set j 0 } { $j < $side_count } { incr j } {
          set side_inst ${inst}_side[incr k]
          lappend cells "  $side_cell $side_inst (.$side_in\($net\));"
          lappend sides [pin_conn $side_inst $side_in $side_cell I]
        }
      }
      append spef [rc_net $net $driver $load $wire $layer [side_cap $side $layer] $sides]
      set input_net $net
    }
  }

  set verilog "module clock_budget ([join $ports {, }]);\n"
  append verilog "  input [join $ports {, }];\n"
  if { [llength $wires] } {
    append verilog "  wire [join $wires {, }];\n"
  }
  append verilog "[join $cells \n]\nendmodule\n"
  write_text $::scratch/clock_budget.v $verilog
  write_text $::scratch/clock_budget.spef $spef

  read_verilog $::scratch/clock_budget.v
  link_design clock_budget
  read_spef $::scratch/clock_budget.spef
  check_annotation "the clock chains"
  create_clock -name clk_core -period $::period [get_ports $ports]
  set_propagated_clock [get_clocks clk_core]
  set_input_transition $::input_slew [get_ports $ports]
  set_timing_derate -late $::cell_derate -cell_delay
  set_timing_derate -late $::net_derate -net_delay
  sta::find_timing

  set figures [dict create]
  dict for {path rows} $paths {
    set stages {}
    set count [llength $rows]
    # The clock is defined at the chain input, so it arrives there at 0.
    set in_arrival 0.0
    for { set i 0 } { $i < $count } { incr i } {
      lassign [lindex $rows $i] stage cell wire layer side pairs
      set inst ${path}_$stage
      if { $i == $count - 1 } {
        lappend stages [list $stage $cell - - - [slew $inst/[lindex [cell_pins $cell] 0]] \
                          - - $in_arrival]
        continue
      }
      lassign [lindex $rows [expr { $i + 1 }]] next_stage next
      set next_pin ${path}_$next_stage/[lindex [cell_pins $next] 0]
      set out_arrival $in_arrival
      if { $i > 0 } {
        set out_arrival [arrival $inst/[lindex [cell_pins $cell] 1]]
      }
      set next_arrival [arrival $next_pin]
      set load [expr { [side_cap $side $layer] + [pin_cap $next [lindex [cell_pins $next] 0]] }]
      if { $wire > 0 } {
        set load [expr { $load + $wire * [lindex [wire_rc $layer] 1] }]
      }
      foreach {side_count side_cell} $pairs {
        set load [expr { $load + $side_count * [pin_cap $side_cell [lindex [cell_pins $side_cell] 0]] }]
      }
      lappend stages [list $stage $cell $layer $wire $load [slew $next_pin] \
                        [expr { $out_arrival - $in_arrival }] \
                        [expr { $next_arrival - $out_arrival }] $next_arrival]
      set in_arrival $next_arrival
    }
    dict set figures $path $stages
  }
  return $figures
}

proc path_end { stages } {
  return [lindex [lindex $stages end] end]
}

proc short { cell } {
  return [string map {_ASAP7_75t {}} $cell]
}

# CELL CHOICES
# Each alternative is timed with the other stages at their current cells,
# and the pass repeats until no choice moves.
set choices [dict create]
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set moved 0
  set compare_lines {}
  dict for {path rows} $paths {
    foreach row $rows {
      lassign $row stage field
      if { $field eq "-" || [dict get $stage_owner $stage] ne $path } {
        continue
      }
      set options [cell_options $field]
      if { [llength $options] < 2 } {
        continue
      }
      set variants [dict create]
      set k 0
      foreach option $options {
        dict set variants ${path}_v[incr k] [resolve $rows [dict replace $choices $stage $option]]
      }
      set figures [time_paths $variants]
      set best ""
      set line [format "%-8s on %-10s" $stage $path]
      foreach option $options variant [dict keys $variants] {
        set end [path_end [dict get $figures $variant]]
        append line [format "  %s %.1f" [short $option] $end]
        if { $best eq "" || $end < $best_end } {
          set best $option
          set best_end $end
        }
      }
      lappend compare_lines "$line  -> [short $best]"
      if { [stage_cell $stage $choices] ne $best } {
        set moved 1
      }
      dict set choices $stage $best
    }
  }
  if { !$moved } {
    break
  }
}

# FINAL CHAINS
set final [dict create]
dict for {path rows} $paths {
  dict set final $path [resolve $rows $choices]
}
set figures [time_paths $final]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [string trim [sta::redirect_string_end]]

# REPORT
puts "CLOCK BUDGET clk_core at SS (0.63 V, 100 C), rising edge, late derate $cell_derate on cells and $net_derate on nets"
puts "input transition $input_slew ps, the $pll_pin transition of [file tail $pll_view]"
puts "wires as $pi_sections pi sections at minimum width, side loads lumped at the driver"
puts ""
puts [format "%-6s %9s %9s %9s" layer "width um" "ohm/um" "fF/um"]
dict for {layer values} $layer_rc {
  lassign $values r c
  puts [format "%-6s %9.3f %9.2f %9.4f" $layer [dict get $widths $layer] $r $c]
}
if { [llength $compare_lines] } {
  puts ""
  puts "cell choices, arrival at the end of the path (ps):"
  foreach line $compare_lines {
    puts "  $line"
  }
}

set header [format "%-8s %-12s %-6s %7s %7s %7s %7s %7s %8s" \
              stage cell layer "wire um" "load fF" "slew ps" "cell ps" "wire ps" "arrival"]
dict for {path stages} $figures {
  puts ""
  puts "path $path: [dict get $titles $path]"
  puts $header
  foreach stage $stages {
    lassign $stage name cell layer wire load slew cell_delay wire_delay arrival
    if { $layer eq "-" } {
      puts [format "%-8s %-12s %-6s %7s %7s %7.1f %7s %7s %8.1f" \
              $name [short $cell] - - - $slew - - $arrival]
    } else {
      puts [format "%-8s %-12s %-6s %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f" \
              $name [short $cell] $layer $wire $load $slew $cell_delay $wire_delay $arrival]
    }
  }
}

puts ""
puts "end points (ps, derated):"
set worst 0.0
set worst_path ""
set registers {}
dict for {path stages} $figures {
  set end [path_end $stages]
  set line [format "  %-52s %7.1f" [dict get $titles $path] $end]
  if { [string match sram_* $path] } {
    set early [expr { [path_end [dict get $figures free_near]] - $end }]
    set late [expr { [path_end [dict get $figures free_far]] - $end }]
    append line [format "   lead on the registers %+.1f to %+.1f ps (target %+d)" $early $late $sram_lead_target]
  } else {
    lappend registers $end
  }
  puts $line
  if { $end > $worst } {
    set worst $end
    set worst_path $path
  }
}
set registers [lsort -real $registers]
puts [format "  register spread %.1f ps (%.1f to %.1f)" \
        [expr { [lindex $registers end] - [lindex $registers 0] }] [lindex $registers 0] [lindex $registers end]]
set verdict PASS
if { $worst > $insertion_limit } {
  set verdict FAIL
} elseif { $worst > $insertion_target } {
  set verdict "PASS (over target)"
}
puts [format "  worst %.1f ps on %s against %s ps (target %s): %s" \
        $worst $worst_path $insertion_limit $insertion_target $verdict]
set stage_delays {}
foreach stage [lrange [dict get $figures $worst_path] 0 end-1] {
  lassign $stage name cell layer wire load slew cell_delay wire_delay
  lappend stage_delays [list $name [expr { $cell_delay + $wire_delay }]]
}
set largest {}
foreach item [lrange [lsort -real -decreasing -index 1 $stage_delays] 0 2] {
  lappend largest [format "%s %.1f ps" {*}$item]
}
puts "  largest stages on $worst_path: [join $largest {, }]"
if { $electrical eq "" } {
  puts "  slew and capacitance: no violation"
} else {
  puts "  slew and capacitance:\n$electrical"
}

# ENABLE PATHS
# The two clocks are ideal, with latencies and slews from the chains, so the
# common part of the tree cancels as it would with pessimism removal. The
# enable is launched at the latest register clock of the model.
set launch_path free_far
if { ![dict exists $figures $launch_path] } {
  fail "the enable paths need path $launch_path"
}
set launch_clock [path_end [dict get $figures $launch_path]]
set launch_slew [lindex [lindex [dict get $figures $launch_path] end] 5]
set gated_paths {}
dict for {path stages} $figures {
  if { [lsearch -glob -index 1 $stages ICG*] > 0 } {
    lappend gated_paths $path
  }
}
if { ![llength $gated_paths] } {
  fail "no path passes a clock gate"
}

foreach gated_path $gated_paths {
  set stages [dict get $figures $gated_path]
  set gate_index [lsearch -glob -index 1 $stages ICG*]
  set gate_cell [lindex $stages $gate_index 1]
  set feed_stage [lindex $stages [expr { $gate_index - 1 }]]
  set capture_clock [lindex $feed_stage 8]
  set capture_slew [lindex $feed_stage 5]

  set cells [list "  SDFHx1_ASAP7_75t_L enable_launch (.CLK(launch_clk), .QN(enable_n0));"]
  set spef [spef_header enable_budget]
  set driver [pin_conn enable_launch QN SDFHx1_ASAP7_75t_L O]
  set k 0
  foreach cell $enable_logic {
    set inst enable_g[incr k]
    lappend cells "  $cell $inst (.A(enable_n[expr { $k - 1 }]), .B(1'b1), .Y(enable_n$k));"
    append spef [rc_net enable_n[expr { $k - 1 }] $driver [pin_conn $inst A $cell I] 0 - 0 {}]
    set driver [pin_conn $inst Y $cell O]
  }
  lappend cells "  $gate_cell enable_gate (.CLK(capture_clk), .ENA(enable_n$k));"
  append spef [rc_net enable_n$k $driver [pin_conn enable_gate ENA $gate_cell I] \
                 {*}$enable_wire 0 {}]
  append spef [rc_net launch_clk [list launch_clk "*P launch_clk I"] \
                 [pin_conn enable_launch CLK SDFHx1_ASAP7_75t_L I] 0 - 0 {}]
  append spef [rc_net capture_clk [list capture_clk "*P capture_clk I"] \
                 [pin_conn enable_gate CLK $gate_cell I] 0 - 0 {}]
  set nets {}
  for { set i 0 } { $i <= $k } { incr i } {
    lappend nets enable_n$i
  }
  write_text $scratch/enable_budget.v \
    "module enable_budget (launch_clk, capture_clk);\n  input launch_clk, capture_clk;\n  wire [join $nets {, }];\n[join $cells \n]\nendmodule\n"
  write_text $scratch/enable_budget.spef $spef

  read_verilog $scratch/enable_budget.v
  link_design enable_budget
  read_spef $scratch/enable_budget.spef
  check_annotation "the enable path"
  create_clock -name launch -period $period [get_ports launch_clk]
  create_clock -name capture -period $period [get_ports capture_clk]
  set_clock_latency $launch_clock [get_clocks launch]
  set_clock_latency $capture_clock [get_clocks capture]
  set_clock_transition $launch_slew [get_clocks launch]
  set_clock_transition $capture_slew [get_clocks capture]
  set_clock_uncertainty -setup $uncertainty -from [get_clocks launch] -to [get_clocks capture]
  set_timing_derate -late $cell_derate -cell_delay
  set_timing_derate -late $net_derate -net_delay

  set enable_end [lindex [find_timing_paths -to [get_pins enable_gate/ENA] -path_delay max] 0]
  if { $enable_end eq "" } {
    fail "no setup check at the ENA of $gated_path"
  }
  set setup [expr { [$enable_end margin] * 1e12 }]
  set slack [expr { [$enable_end slack] * 1e12 }]
  set data [expr { [$enable_end data_arrival_time] * 1e12 - $launch_clock }]
  set q_pin enable_launch/QN
  set clock_to_q [expr { max([get_property [get_pins $q_pin] arrival_max_rise],
                             [get_property [get_pins $q_pin] arrival_max_fall]) - $launch_clock }]
  set window [expr { $period - $uncertainty - $setup - ($launch_clock - $capture_clock) }]

  puts ""
  puts "enable path of the gate on $gated_path ([short $gate_cell]), launched by an SDFHx1 LVT at the $launch_path register clock:"
  puts [format "  launch clock %.1f ps, gate clock %.1f ps, so the gate is %.1f ps ahead" \
          $launch_clock $capture_clock [expr { $launch_clock - $capture_clock }]]
  puts [format "  clock to QN %.1f ps, then [llength $enable_logic] gates and [lindex $enable_wire 0] um: %.1f ps in all" \
          $clock_to_q $data]
  puts [format "  setup at ENA %.1f ps (clock transition %.1f ps), uncertainty %s ps" $setup $capture_slew $uncertainty]
  puts [format "  the enable has %.1f ps of the %s ps cycle (%.0f%%), slack %.1f ps" \
          $window $period [expr { 100.0 * $window / $period }] $slack]
}

# SIDE LINES
set side_lines {}
set flat_rc $clock_wire_rc
set flat [time_paths $final]
set flat_rc {}
lappend side_lines [format "every wire at the resizer's clock value (%.1f ohm/um, %.4f fF/um)" {*}$clock_wire_rc] $flat
set pll_slew $input_slew
set input_slew 0
lappend side_lines "input transition 0 ps, as STA gives clk_out in the stand-in view" [time_paths $final]
set input_slew $pll_slew

puts ""
puts "side lines, end points (ps):"
foreach {title side} $side_lines {
  puts "  $title:"
  puts "   [join [lmap path [dict keys $side] {format {%s %.1f} $path [path_end [dict get $side $path]]}] {, }]"
}
