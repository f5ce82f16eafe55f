set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 25.0}]
if {![file exists $::env(SLVT_ODB)]} {
  puts "FAIL slvt: $::env(SLVT_ODB) not found"
  exit 1
}
read_db $::env(SLVT_ODB)

# Standard cells by threshold flavour; macros, taps and fill are left out.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *FILLER* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL slvt: no standard cells"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d cells, %.2f%% (limit %.1f%%)" $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL slvt"
  exit 1
}
puts "PASS slvt"
