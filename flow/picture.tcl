# Layout picture: die, macros by kind, cell density in 5 um bins, and pins.
# Run with openroad on a database; PICTURE_ODB and PICTURE_SVG name the files.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set scale 3.0
set width [expr {[$die dx] * $scale / $dbu}]
set height [expr {[$die dy] * $scale / $dbu}]

proc svg_y {y} {
  global die dbu scale
  return [expr {([$die yMax] - $y) * $scale / $dbu}]
}

set out [open $::env(PICTURE_SVG) w]
puts $out "<svg xmlns=\"http://www.w3.org/2000/svg\" width=\"[expr {int($width)}]\" height=\"[expr {int($height)}]\">"
puts $out "<rect x=\"0\" y=\"0\" width=\"$width\" height=\"$height\" fill=\"#ffffff\" stroke=\"#000000\"/>"

# CELL DENSITY
set bin [expr {5 * $dbu}]
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[info exists area($key)]} {
    set area($key) [expr {$area($key) + $cell_area}]
  } else {
    set area($key) $cell_area
  }
}
foreach key [array names area] {
  lassign [split $key ,] bx by
  set density [expr {min(1.0, $area($key) / double($bin * $bin))}]
  set shade [expr {int(255 - 200 * $density)}]
  set x [expr {$bx * $bin * $scale / $dbu}]
  set y [svg_y [expr {($by + 1) * $bin}]]
  set size [expr {5 * $scale}]
  puts $out "<rect x=\"$x\" y=\"$y\" width=\"$size\" height=\"$size\" fill=\"rgb($shade,$shade,255)\"/>"
}

# MACROS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  switch -glob [$master getName] {
    fakeram* {set color "#d95f02"}
    fakeregfile* {set color "#1b9e77"}
    default {set color "#7570b3"}
  }
  set x [expr {[$box xMin] * $scale / $dbu}]
  set y [svg_y [$box yMax]]
  set w [expr {([$box xMax] - [$box xMin]) * $scale / $dbu}]
  set h [expr {([$box yMax] - [$box yMin]) * $scale / $dbu}]
  puts $out "<rect x=\"$x\" y=\"$y\" width=\"$w\" height=\"$h\" fill=\"$color\" fill-opacity=\"0.85\" stroke=\"#000000\"/>"
}

# PINS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 * $scale / $dbu}]
    set y [svg_y [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $out "<circle cx=\"$x\" cy=\"$y\" r=\"0.8\" fill=\"#e7298a\"/>"
  }
}
puts $out "</svg>"
close $out
