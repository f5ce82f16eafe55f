# SCAN FLOP SWAP
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with the same connections, SE on scan_en and SI open.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "swap: port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable getNet]

set swapped 0
set kept 0
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]

  # Synchronizer stages stay plain flops. On a chain, a stage would drive a
  # second flop besides its own next stage, and the scan mux would sit in the
  # path that resolves metastability.
  if {[regexp {(^|[./])u_stage[12]$} $name]} {
    if {[regexp {^(DFFHQN|DFFASRHQN)x[0-9]+_ASAP7_75t_} $master]} {
      incr kept
    }
    continue
  }

  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    # No other flop or latch of the kit has a scan twin here.
    if {[regexp {^(DFF|SDFL|DHL|DLL)[A-Za-z]*x[0-9]} $master]} {
      lappend refused "$name ($master)"
    }
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "swap: no LEF master SDFHx${drive}_ASAP7_75t_$flavour for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set module [$inst getModule]
  set region [$inst getRegion]
  set group [$inst getGroup]
  set untouchable [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable

  $inst setDoNotTouch $untouchable
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $inst
  }
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

if {[llength $refused]} {
  error "swap: [llength $refused] flops have no scan twin, e.g. [lrange $refused 0 4]"
}
puts "swap: $swapped flops now scan flops, $kept synchronizer stages left plain"
