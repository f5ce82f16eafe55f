source [file join [file dirname [info script]] .. .. flow handoff corners.tcl]
handoff_require {CHECK_NETLIST CHECK_SPEF CHECK_SDC}

# Each phase is announced, so that check_constraints.py can place every warning.
puts "PHASE liberty"
handoff_read_liberty slow

puts "PHASE netlist"
read_verilog $::env(CHECK_NETLIST)
link_design kiensa_rde

puts "PHASE parasitics"
read_spef $::env(CHECK_SPEF)

puts "PHASE constraints"
read_sdc $::env(CHECK_SDC)

puts "PHASE annotation"
report_parasitic_annotation

# Drivers of nets without a load (the tree's dummy loads, open outputs)
# carry no parasitics, so only loaded ones are counted.
set handle [file tempfile listing]
close $handle
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set text [read $handle]
close $handle
file delete $listing
set loaded 0
set listed 0
set kind ""
foreach line [split $text "\n"] {
  regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind
  if {$kind ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  # The driver itself is among the pins or ports counted below.
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set others -1
  } else {
    set net [get_nets -quiet $name]
    set others -1
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  incr others [llength [get_pins -quiet -of_objects $net]]
  incr others [llength [get_ports -quiet [get_full_name $net]]]
  if {$others > 0} {
    incr loaded
  }
}
puts "unannotated drivers listed $listed, with loads $loaded"
puts "clocks [llength [all_clocks]]"
puts "PHASE done"
