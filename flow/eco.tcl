# Repair session of the ECO stage. It reads the detailed route with the
# parasitics that eco_extract.tcl extracted from it in a session of its
# own, repairs slew, capacitance, setup and hold at both corners, legalizes
# the changed cells around locked ones, and routes again only the nets that
# repair changed. The database is written without an extraction after it.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_lib.tcl]

# DATABASE
# The routed database is read without its stage SDC. That SDC already holds
# input delays with reference pins, and OpenSTA crashes once the flow SDC
# replaces them (ORD-2018 in the arrival search).
eco_load $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
eco_constraints
eco_mark constraints

# REPAIR
# Untouched nets keep their extracted parasitics, and nets that repair
# changes get global route estimates. Against those estimates repair aims
# past the limits. After the first ECO round, which routed the whole block
# again, 155 pins at SS ended up to 10.6% over the 320 ps slew limit, and
# setup that repair had met on estimates (+0.2 ps) read -40.9 ps extracted.
# Here the slew and capacitance limits take a margin of 15%, and setup one
# of 25 ps; hold keeps the 15 ps margin of the stages before.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 15
set ::env(SETUP_SLACK_MARGIN) 25

# Estimates calibrated to extraction
# Resizing a cell drops its nets' extracted parasitics for estimates. On the
# third pass those estimates read the nets of the 99 failing paths short of
# extraction (median load 1.04 times, 1.08 over 10 fF, median wire delay
# 1.19 times, a register's 38 fF output net 48.7 ps for 72 ps), so repair
# counted gains that were never there (flow/trials/path_study.tcl). Signal
# layers are scaled to match.
set resistance_scale 1.10
set capacitance_scale 1.07
set tech [ord::get_db_tech]
set scene [lindex [sta::scenes] 0]
for { set level 2 } { $level <= 7 } { incr level } {
  set layer [$tech findRoutingLayer $level]
  set resistance [est::layer_resistance $layer $scene]
  set capacitance [est::layer_capacitance $layer $scene]
  set_layer_rc -layer [$layer getName] \
    -resistance [expr { $resistance * $resistance_scale / 1e9 }] \
    -capacitance [expr { $capacitance * $capacitance_scale * 1e9 }]
  foreach scene_check [sta::scenes] {
    set ratio_r [expr { [est::layer_resistance $layer $scene_check] / $resistance }]
    set ratio_c [expr { [est::layer_capacitance $layer $scene_check] / $capacitance }]
    if { abs($ratio_r - $resistance_scale) > 1e-6 || abs($ratio_c - $capacitance_scale) > 1e-6 } {
      utl::error FLW 982 "[$layer getName] scaled by $ratio_r and $ratio_c, not $resistance_scale and $capacitance_scale."
    }
  }
}
remove_fillers
if { ![grt::have_routes] } {
  utl::error FLW 969 "5_3_fillcell.odb holds no complete set of global route guides."
}
log_cmd global_route -start_incremental
est::set_parasitics_src global_routing
eco_mark incremental_start

# Each cell's master, place and orientation, and each signal net's pins,
# before repair, to find afterwards what changed.
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set nets [$net getName] [eco_net_pins $net]
  }
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [eco_cell $inst]
}

# Repair can stop with RSZ-0074 where the global route kept for a net
# reaches fewer pins than the net has (fourth pass, net
# fanout__014819__0_2_out, 8 of 9). That net is held with dont_touch and the
# step runs again; held nets are listed and released after repair.
set ::eco_held_nets {}
proc eco_repair { step args } {
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { $step {*}$args } message]
    set text [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $text -> name]
         || $attempt == 20 } {
      utl::error FLW 983 "$step $args failed on attempt $attempt: $message"
    }
    set net [get_nets -quiet $name]
    if { [llength $net] != 1 || $name in $::eco_held_nets } {
      utl::error FLW 984 "RSZ-0074 names net $name, which cannot be held."
    }
    set_dont_touch $net
    lappend ::eco_held_nets $name
    utl::warn FLW 985 "Net $name has an incomplete global route; held and $step run again."
  }
}

eco_repair repair_design_helper
eco_mark repair_design
eco_repair repair_timing_helper -setup
eco_mark repair_setup
eco_repair repair_timing_helper -hold
eco_mark repair_hold
foreach name $::eco_held_nets {
  unset_dont_touch [get_nets $name]
}
utl::info FLW 986 "[llength $::eco_held_nets] nets held during repair: $::eco_held_nets"

# LEGALIZATION
# Only new and resized cells may move. Every other placed cell is locked for
# the placer and released afterwards. Where the new cells do not fit between
# locked ones, the placer runs again with every placed cell free, and the
# neighbours it moves are routed again with the rest.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells $name]
       && [dict get $cells $name] == [eco_cell $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set legal [expr { ![catch { log_cmd detailed_placement } message] }]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { !$legal } {
  utl::warn FLW 979 "Legalization around locked cells failed ($message), so unchanged cells may move too."
  log_cmd detailed_placement
}
check_placement -verbose
eco_mark placement

# CHANGED NETS AND THE ROUTE
# Every signal wire is removed and the whole block is routed again from its
# guides. On the third pass two other ways failed. Routing only the changed
# nets around the old wires, in the first ECO round, stopped in the
# router's connectivity check on 9,620 untouched nets, after an extraction
# in the same session had rewritten the old wires. With the extraction
# moved to a session of its own, the same route stopped twice at pin access
# (DRT-1231) beside new cells, and on the third attempt ended with 5,780
# markers (shorts and end-of-line spacing against the kept wires) that
# nine more iterations did not move (runs/third_pass.rst).
set changed_cells 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] || [dict get $cells $name] != [eco_cell $inst] } {
    incr changed_cells
    dict set changed_insts $name 1
  }
}
set touched_nets 0
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set touched [expr { ![dict exists $nets $name] || [dict get $nets $name] != [eco_net_pins $net] }]
  if { !$touched } {
    foreach iterm [$net getITerms] {
      if { [dict exists $changed_insts [[$iterm getInst] getName]] } {
        set touched 1
        break
      }
    }
  }
  incr touched_nets $touched
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 970 "$changed_cells cells changed or added, $touched_nets nets changed or touch them;\
  wires of $rerouted nets removed."

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
set unguided 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL"
       && [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  utl::error FLW 971 "$unguided unrouted nets have no global route guides."
}
eco_mark incremental_end

# DETAILED ROUTE
# Same options as the route stage.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# The router can stop at pin access (DRT-1231) on a pin of a net that
# repair did not touch. That net loses its wires too, keeps its guides, and
# the route runs again.
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if { ![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == 3 } {
    utl::error FLW 972 "Detailed route failed on attempt $attempt: $message"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 973 "DRT-1231 names $pin, which is on no net."
    }
    set wire [[$iterm getNet] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    utl::warn FLW 974 "No access point on $pin: net [[$iterm getNet] getName] is routed again."
  }
}
if { ![design_is_routed] } {
  utl::error FLW 975 "Nets are left unrouted after the ECO route."
}
set route_markers [drt::detailed_route_num_drvs]
if { $route_markers > 0 } {
  utl::error FLW 976 "ECO route left $route_markers DRC markers."
}
eco_mark detailed_route

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set floating 0
foreach inst [$block getInsts] {
  if { [dict exists $cells [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating
    }
  }
}
if { $floating > 0 } {
  utl::error FLW 977 "$floating supply pins of new cells are left unconnected."
}
eco_mark fill

# RESULT
# The extraction and the report after repair run in a session of their own
# (eco_extract.tcl), so the database is written as the router left it.
log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
eco_mark write
