set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [kiensa_um [$core xMin]]
set core_y0 [kiensa_um [$core yMin]]
set core_x1 [kiensa_um [$core xMax]]
set core_y1 [kiensa_um [$core yMax]]

# MACRO GRID
# Macros sit on the site grid in x. In y they sit on a 2.16 um step from the
# core origin, which is a whole number of rows (0.27 um) and of M4 tracks
# (0.048 um), so every macro pin lands on an M4 track.
set ::macro_grid [list $core_x0 $core_y0 \
  [kiensa_um [[[lindex [$block getRows] 0] getSite] getWidth]] 2.16]

proc snap_down { value origin step } {
  return [expr { $origin + floor(($value - $origin) / $step + 1e-6) * $step }]
}

proc rows_of { height } {
  set step [lindex $::macro_grid 3]
  return [expr { $step * ceil($height / $step - 1e-6) }]
}

# Place one macro by its lower-left corner, snapped down onto the grid. N
# keeps the pins on the west edge, FN (MY) moves them to the east edge.
# place_macro also puts mirrored copies on track.
proc place_macro_at { inst x y orient } {
  lassign $::macro_grid origin_x origin_y step_x step_y
  set x [snap_down $x $origin_x $step_x]
  set y [snap_down $y $origin_y $step_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get {N R0 FN MY} $orient]
  $inst setPlacementStatus FIRM
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  return [list [kiensa_um [$master getWidth]] [kiensa_um [$master getHeight]]]
}

set rings [kiensa_insts_of fakeram7_64x256]
set banks [kiensa_insts_of fakeregfile_64x64]
set plls  [kiensa_insts_of kiensa_pll]
if { [llength $rings] != 8 || [llength $banks] != 9 || [llength $plls] != 1 } {
  utl::error FLW 910 "Expected 8 rings, 9 FIFO banks and one PLL,\
    found [llength $rings], [llength $banks] and [llength $plls]."
}
lassign [master_size fakeram7_64x256] ring_width ring_height
lassign [master_size fakeregfile_64x64] bank_width bank_height
lassign [master_size kiensa_pll] pll_width pll_height

# RING BLOCK
# Two columns of facing pairs in the east, flush with the east and south
# core edges: R0 R1 R4 R5 over R2 R3 R6 R7. Channel chA runs between R0|R2
# and R1|R3, chB between R4|R6 and R5|R7, and the pairs meet back to back.
#
# Channel width. A channel holds about 5,000 flops: four staging words and
# read registers (4 x 264 each), four mark stores (4 x 512) and the
# transport registers of its crossbar. As SDFHx1 (0.365 um2) with half as
# much again of merge and select logic, that is 2,740 um2 of cells, which at
# 65% density needs 4,210 um2, or 45 um across the 93.6 um of two rings.
set channel_width 45.0

set pair_width [expr { 2 * $ring_width + $channel_width }]
set column_b [expr { $core_x1 - $pair_width }]
set column_a [expr { $column_b - $pair_width }]
set row_low  $core_y0
set row_high [expr { $core_y0 + [rows_of $ring_height] }]

foreach {index column row side} {
  0 a high west  1 a high east  2 a low west  3 a low east
  4 b high west  5 b high east  6 b low west  7 b low east
} {
  set inst [lindex $rings $index]
  if { ![string match "g_ring\\\[$index\\\].*" [string map {\\ ""} [$inst getName]]] } {
    utl::error FLW 911 "Ring macros do not sort by ring index: [$inst getName]."
  }
  set x [set column_$column]
  set y [set row_$row]
  if { $side == "west" } {
    place_macro_at $inst $x $y FN
  } else {
    # The east macro of a pair is set back by its width from the pair's edge.
    place_macro_at $inst [expr { $x + $pair_width - $ring_width }] $y N
  }
}

set ring_block_x0 [kiensa_um [[[lindex $rings 0] getBBox] xMin]]
set ring_block_y1 [kiensa_um [[[lindex $rings 0] getBBox] yMax]]

# FIFO BANK
# Nine register files under the ingress pins, banks 0 to 4 in the top row
# and 5 to 8 below, west to east, as facing pairs around 18 um channels.
# That leaves 14 um of rows between the 2 um row halos, the least that still
# takes tap cells. Bank 4 has no partner and faces the open rows to its east.
# The bank is centred under the ingress pins, with 14 um of rows above it
# for the MAC input register.
set bank_channel 18.0
set bank_pair [expr { 2 * $bank_width + $bank_channel }]
set bank_row_width [expr { 2 * $bank_pair + $bank_width }]
set die [$block getDieArea]
set ingress_middle [expr { ([kiensa_um [$die xMin]] + ([kiensa_um [$die xMin]] + [kiensa_um [$die xMax]]) / 2.0) / 2.0 }]
set bank_x0 [expr { max($core_x0 + 16.0, $ingress_middle - $bank_row_width / 2.0) }]
set bank_top [snap_down [expr { $core_y1 - 16.0 - $bank_height }] $core_y0 [lindex $::macro_grid 3]]
set bank_low [expr { $bank_top - [rows_of $bank_height] }]

foreach {index row slot} {
  0 top 0  1 top 1  2 top 2  3 top 3  4 top 4
  5 low 0  6 low 1  7 low 2  8 low 3
} {
  set inst [lindex $banks $index]
  if { ![string match "u_fifo.u_bank\\\[$index\\\].*" [string map {\\ ""} [$inst getName]]] } {
    utl::error FLW 912 "FIFO banks do not sort by bank index: [$inst getName]."
  }
  set pair [expr { $slot / 2 }]
  set x [expr { $bank_x0 + $pair * $bank_pair }]
  if { $slot % 2 == 0 } {
    place_macro_at $inst $x [set bank_$row] FN
  } else {
    place_macro_at $inst [expr { $x + $bank_pair - $bank_width }] [set bank_$row] N
  }
}

# PLL
# In the south-west corner with its pins to the north. Rows that reach into
# its 4 um halo are cut back and the halo is blocked, so it stays free of
# cells, taps included.
set pll [lindex $plls 0]
place_macro_at $pll $core_x0 $core_y0 N
set pll_halo 4.0
set keepout_x1 [expr { $core_x0 + $pll_width + $pll_halo }]
set keepout_y1 [expr { $core_y0 + $pll_height + $pll_halo }]
odb::dbBlockage_create $block [$core xMin] [$core yMin] \
  [kiensa_dbu $keepout_x1] [kiensa_dbu $keepout_y1]

set site_width [lindex $::macro_grid 2]
set row_start [kiensa_dbu [expr { $core_x0 + $site_width * ceil(($keepout_x1 - $core_x0) / $site_width - 1e-6) }]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= [kiensa_dbu $keepout_y1] || [$box xMin] >= $row_start } {
    continue
  }
  set site [$row getSite]
  set sites [expr { ([$box xMax] - $row_start) / [$site getWidth] }]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_start $y $orient HORIZONTAL \
    $sites [$site getWidth]
}

# CHECKS
foreach inst [concat $rings $banks $plls] {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 913 "Macro [$inst getName] leaves the core."
  }
}
utl::info FLW 914 [format "Ring block from x %.2f, egress band %.2f um high, west part %.2f um wide." \
  $ring_block_x0 [expr { $core_y1 - $ring_block_y1 }] [expr { $ring_block_x0 - $core_x0 }]]
