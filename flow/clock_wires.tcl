# The route stage's hook sets no stage name.
if { [info exists ::clock_wires_stage] } {
  set stage $::clock_wires_stage
} else {
  set stage 5_2_route
}

# WIRES OF THE CLOCK_TOP NETS
# Lengths are the segments' centre lines; patch shapes are not counted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set top_nets 0
set total_length 0.0
set total_vias 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" || [$rule getName] ne "clock_top" } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    utl::error FLW 1032 "clock_top net [$net getName] has no wire after $stage."
  }
  set length 0
  set vias 0
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        incr vias
      } else {
        incr length [$shape getLength]
      }
    }
  }
  set length [expr { double($length) / $dbu }]
  utl::info FLW 1030 [format "%s clock_top net %s: %.3f um, %d vias." $stage [$net getName] $length $vias]
  incr top_nets
  set total_length [expr { $total_length + $length }]
  incr total_vias $vias
}
if { $top_nets == 0 } {
  utl::error FLW 1033 "No net carries the clock_top rule after $stage."
}
utl::info FLW 1031 [format "%s clock_top total: %d nets, %.3f um, %d vias." \
  $stage $top_nets $total_length $total_vias]
