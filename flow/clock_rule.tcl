# TOP LEVEL RULE
# Wide wire on M6 and M7 at the width table's 0.16 um with 0.072 um spacing,
# on the PLL output, the test mux's net and every net of the top level. The
# rule goes on once the tree is balanced and repaired. The global route
# estimate gives a net of this rule a fifth of the minimum-width resistance,
# which the extraction that signs off does not (runs/wide_wire.rst), so the
# tree stage balances and repairs the tree without it, at the resistance
# that sign-off reads.
set block [ord::get_db_block]
create_ndr -name clock_top -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set ruled 0
set core_mux [$block findInst u_clkrst.u_mux_core.u_mux]
set top_nets [list [[$core_mux findITerm A1] getNet] [[$core_mux findITerm Y] getNet]]
foreach net [$block getNets] {
  if { [string match clknet_top_* [$net getName]] } {
    lappend top_nets $net
  }
}
foreach net $top_nets {
  assign_ndr -ndr clock_top -net [$net getName]
  incr ruled
}
if { $ruled < 10 } {
  utl::error FLW 1016 "Only $ruled nets of the top level found for the rule clock_top."
}
utl::info FLW 1017 "Rule clock_top on $ruled nets of the top level."
