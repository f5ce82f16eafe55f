# Clock wire by layer and by kind of net, from the detailed route's wires
# where a net has them and from its global route guides otherwise.
foreach name {LAYERS_ODB} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 1080 "$name is not set."
  }
}
if { ![file isfile $::env(LAYERS_ODB)] } {
  utl::error FLW 1081 "No database at $::env(LAYERS_ODB)."
}
read_db $::env(LAYERS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}

# KIND OF NET
# Named by the cell that drives it: the top level and its taps are built by
# script, the builder's branch and leaf buffers are named clkbuf_<level>_ and
# clkbuf_leaf_, the gates are ICG cells.
proc net_kind { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return port
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -regexp -- $name {
    {^clkbuf_top_|^u_clkrst\.} { return top }
    {^clkbuf_tap_} { return tap }
    {^clkbuf_balance_} { return balance }
    {^clkbuf_sram_|^eco_clkbuf_clkbuf_sram_} { return sram }
    {^clkbuf_leaf_} { return leaf }
    {^clkbuf_} { return branch }
  }
  if { [string match ICG* $master] } {
    return gate
  }
  return other
}

proc wire_lengths { net } {
  set lengths {}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $shape] } {
        set segment [$shape cget -shape]
        if { ![$segment isVia] } {
          dict incr lengths [[$shape cget -layer] getName] [$segment getLength]
        }
      }
    }
    return [list wire $lengths]
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr { max([$box dx], [$box dy]) }]
    dict incr lengths [[$guide getLayer] getName] $length
  }
  return [list guide $lengths]
}

# TOTALS
set totals {}
set counts {}
set sources {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set kind [net_kind $net]
  lassign [wire_lengths $net] source lengths
  dict incr counts $kind
  dict incr sources $source
  dict for {layer length} $lengths {
    dict set totals $kind $layer [expr { [dict exists $totals $kind $layer] ? [dict get $totals $kind $layer] + $length : $length }]
  }
}
if { [dict size $counts] == 0 } {
  utl::error FLW 1082 "No clock net in $::env(LAYERS_ODB)."
}

puts [format "%-8s %5s %8s  %s  %s" kind nets um [join [lmap layer $layers { format %6s $layer }] " "] "M5-M7"]
foreach kind [lsort [dict keys $counts]] {
  set all 0.0
  foreach layer $layers {
    set value [expr { [dict exists $totals $kind $layer] ? [dict get $totals $kind $layer] / double($dbu) : 0.0 }]
    dict set row $layer $value
    set all [expr { $all + $value }]
  }
  set upper [expr { [dict get $row M5] + [dict get $row M6] + [dict get $row M7] }]
  puts [format "%-8s %5d %8.0f  %s  %5.1f%%" $kind [dict get $counts $kind] $all \
    [join [lmap layer $layers { format %5.1f%% [expr { $all > 0 ? 100.0 * [dict get $row $layer] / $all : 0.0 }] }] " "] \
    [expr { $all > 0 ? 100.0 * $upper / $all : 0.0 }]]
}
puts "lengths from [join [lmap {source count} $sources { format "%s on %d nets" $source $count }] {, }]"
