# Pins are 0.192 um deep, which covers the minimum area on M4 to M7.
# Each edge alternates two layers, so neighbours on one layer are two pins
# apart, and a pin needs its own track and a free track beside it.
set ::pin_depth 0.192
set ::pin_free_tracks 2

proc track_grid { layer_name axis } {
  if { ![info exists ::pin_tracks($layer_name,$axis)] } {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if { $axis == "x" } {
      set lines [$grid getGridX]
    } else {
      set lines [$grid getGridY]
    }
    set ::pin_tracks($layer_name,$axis) \
      [list [lindex $lines 0] [expr { [lindex $lines 1] - [lindex $lines 0] }]]
  }
  return $::pin_tracks($layer_name,$axis)
}

# Place names evenly between two coordinates along one edge, alternating
# between the two layers and snapping each pin to a track of its layer.
proc place_pin_row { names edge layers low high } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set axis [expr { $edge in {north south} ? "x" : "y" }]
  set step [expr { ($high - $low) / $count }]

  foreach layer_name $layers {
    lassign [track_grid $layer_name $axis] origin pitch
    set needed [expr { $::pin_free_tracks * [kiensa_um $pitch] }]
    set spacing [expr { 2.0 * $step }]
    utl::info FLW 901 [format "%s edge, %s: %d pins, %.3f um apart on %s, %.3f um needed" \
      $edge [lindex $names 0] $count $spacing $layer_name $needed]
    if { $spacing < $needed } {
      utl::error FLW 902 "The $edge edge is too short for its pins on $layer_name."
    }
  }

  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr { $index % 2 }]]
    lassign [track_grid $layer_name $axis] origin pitch
    set width [kiensa_um [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
    set along [expr { $low + ($index + 0.5) * $step }]
    set along_dbu [expr { $origin + round(([kiensa_dbu $along] - $origin) / double($pitch)) * $pitch }]
    set along [kiensa_um $along_dbu]
    set inset [expr { $::pin_depth / 2 }]
    switch $edge {
      north { set location [list $along [expr { [kiensa_um [$die yMax]] - $inset }]] }
      south { set location [list $along [expr { [kiensa_um [$die yMin]] + $inset }]] }
      west  { set location [list [expr { [kiensa_um [$die xMin]] + $inset }] $along] }
      east  { set location [list [expr { [kiensa_um [$die xMax]] - $inset }] $along] }
    }
    if { $axis == "x" } {
      set size [list $width $::pin_depth]
    } else {
      set size [list $::pin_depth $width]
    }
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 903 "Pin $name is not a port of [$block getName]."
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus { name width } {
  set bits {}
  for { set bit 0 } { $bit < $width } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [kiensa_um [$die xMin]]
set die_y0 [kiensa_um [$die yMin]]
set die_x1 [kiensa_um [$die xMax]]
set core [$block getCoreArea]
set core_x0 [kiensa_um [$core xMin]]
set core_y0 [kiensa_um [$core yMin]]
set core_y1 [kiensa_um [$core yMax]]

set die_mid [expr { ($die_x0 + $die_x1) / 2.0 }]
set edge_margin 2.0
set half_gap 1.0

# NORTH, INGRESS
# MAC byte order, byte 0 westmost, with the controls ahead of the data.
set ingress [concat rx_clk rx_valid rx_sop rx_eop rx_err \
  [bus rx_empty 6] [bus rx_data 512]]
place_pin_row $ingress north {M5 M7} \
  [expr { $die_x0 + $edge_margin }] [expr { $die_mid - $half_gap }]

# NORTH, EGRESS
# The handler cluster's order, from the committed pin order file.
set egress {}
set order_file [open $::env(KIENSA_PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
  if { $line == "" || [string match "#*" $line] || [string match "pin\t*" $line] } {
    continue
  }
  lappend egress [lindex [split $line "\t"] 0]
}
close $order_file
place_pin_row $egress north {M5 M7} \
  [expr { $die_mid + $half_gap }] [expr { $die_x1 - $edge_margin }]

# WEST, APB AND RESET
# Between the PLL halo and the FIFO bank, beside the APB logic.
set pll_master [[ord::get_db] findMaster kiensa_pll]
set pll_width  [kiensa_um [$pll_master getWidth]]
set pll_height [kiensa_um [$pll_master getHeight]]
set pll_halo 4.0
set apb [concat rst_n apb_pclk apb_psel apb_penable apb_pwrite \
  [bus apb_pstrb 4] [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr]
place_pin_row $apb west {M4 M6} \
  [expr { $core_y0 + $pll_height + $pll_halo + 8.0 }] \
  [expr { $core_y0 + 0.6 * ($core_y1 - $core_y0) }]

# SOUTH, PLL REFERENCE AND TEST
# The reference and the test controls just east of the PLL halo, then the
# chain ends in pairs spread along the rest of the edge.
set south_x0 [expr { $core_x0 + $pll_width + $pll_halo + 1.0 }]
place_pin_row {pll_ref_clk test_mode scan_clk scan_en} south {M5 M7} \
  $south_x0 [expr { $south_x0 + 4.0 }]
set chains {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $chains south {M5 M7} \
  [expr { $south_x0 + 6.0 }] [expr { $die_x1 - $edge_margin }]

# Every port must have been placed here.
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER} } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] } {
  utl::error FLW 904 "Ports without a place: [lrange $unplaced 0 20]"
}
