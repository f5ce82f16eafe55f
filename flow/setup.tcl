source $::env(PLATFORM_DIR)/setRC.tcl

# WIRE ESTIMATES
# Clock nets go on M5 and above, so they are estimated with M5 (19 ohm/um)
# instead of the platform's clock average of 51 ohm/um.
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops IR analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FORWARDED CLOCK BUFFER
# Buffer removal before placement would take out the kit buffer that drives
# clk_core_out and put the whole core clock net on the port, so it is kept.
set clock_out [[ord::get_db_block] findBTerm clk_core_out]
if { $clock_out != "NULL" && [$clock_out getNet] != "NULL" } {
  set clock_out_driver [[$clock_out getNet] getFirstOutput]
  if { $clock_out_driver != "NULL" } {
    [$clock_out_driver getInst] setDoNotTouch 1
  }
}

# SHARED QUERIES
# Instances of a master, in dictionary order of their names (bank 2 before
# bank 10).
proc kiensa_insts_of { master_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $master_pattern [[$inst getMaster] getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc kiensa_um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc kiensa_dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}
