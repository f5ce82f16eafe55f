Fourth pass
===========

The fourth pass is the third pass's flow with the power grid of
``grid.rst`` (commit ``c99836f``), rebuilt from the floorplan. The tree and
global route ran at 8 threads beside the third pass's sign-off (runs
table, note 11). Detailed route and the ECO ran at 12 threads from a
worktree of the commits named below; the ECO is the one of ``estimates.rst``,
with estimates scaled to extraction.

Detailed route
--------------

``make route`` (commit ``f87b1a7``'s flow) took 50 minutes and 30.0 GB,
and ended after the 8th stubborn-tiles iteration without a marker. The
first attempt, at 8 threads in the session before, was cut by the session's
end and is not counted.

ECO
---

The first attempt (commit ``6333441``) stopped 8 minutes into repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'fanout__014819__0_2/Y' and net 'fanout__014819__0_2_out' at grid
     (84075, 73815): found route to 8 pins, expected 9

Repair builds a buffering tree from the global route that the database
keeps for a net, and this net's kept route reaches 8 of its 9 pins. The
third pass never met such a net. The ECO now holds the named net with
dont_touch, runs the step again and releases the net after repair
(``flow/eco.tcl``, commit ``c17a14a``). A test session with a
stand-in step that raises the same message showed the retry, the warning
and the release. The second attempt met the same net once and went on::

   [WARNING FLW-0985] Net fanout__014819__0_2_out has an incomplete global route;
     held and repair_design_helper run again.
   [INFO RSZ-0038] Inserted 757 buffers in 522 nets.
   [INFO RSZ-0094] Found 643 endpoints with setup violations.
       final | ... |   25.081 | ... | u_egress1.head\[76\]_reg/D
   [INFO RSZ-0046] Found 869 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [INFO FLW-0970] 2881 cells changed or added, 5367 nets changed or touch them;
     wires of 133895 nets removed.

The route ended without a marker or a pin-access stop. The stage took 85
minutes (5 for the extraction before, 69 for repair and route, of which 50
the route, 5 for the extraction after, and the rest the flow's own steps),
with a peak of 35.0 GB. ``5_4_eco_after.rpt``::

                                     after       before
   slow setup WNS (ps)               -45.1        -77.0
   slow setup TNS (ps)              -933.0      -7882.5
   slow hold WNS (ps)                 26.7        -17.9
   slow slew violators                   0         3396
   slow cap violators                    0            2
   fast hold WNS (ps)                 -3.8        -22.4
   fast slew violators                   0          403
   fast cap violators                    0            2
   setup endpoints failing 35, hold endpoints failing 1 (all corners)

=================================== ================ ================
ECO                                 third pass       fourth pass
=================================== ================ ================
setup WNS at SS before / after      -179.4 / -44.1   -77.0 / -45.1
setup TNS at SS after               -1.62 ns         -0.93 ns
failing setup endpoints after       99               35
slew pins at SS before / after      2,448 / 2        3,396 / 0
hold WNS at FF after                +7.3             -3.8 (1 endpoint)
cells changed                       2,142            2,881
time, peak memory                   120 min, 32.5 GB 85 min, 35.0 GB
threads                             8                12
=================================== ================ ================

With the scaled estimates, slew and capacitance are met everywhere, and
setup fails on a third as many endpoints, but the worst path is no better.
It now runs from the core reset synchronizer (``u_clkrst.u_rst_core``) to
port 1's head registers, whose synchronous clear fans out over the egress
block: 889 ps of data through seven wire buffers, one BUFx24 reading 112.7
ps behind a long wire, launched at 419.9 ps and captured at 347.2 ps, so
73 ps of the tree's spread again stand against it. The one hold miss is the
``scan_out[0]`` port in the flow's constraints (-3.8 ps at FF, 300.1 ps
arrival against its reference flop's 303.9 ps); repair met +15 ps there on
its estimates.

Sign-off
--------

``make final`` took 8 minutes. ``make handoff-update`` rebuilt the views
from the final database (7 minutes, 4 jobs of 2 threads), and ``make
signoff NUM_CORES=8`` in the same worktree ran ``signoff run`` (46
minutes), the project's checks and the views' checks::

   SIGNOFF FAIL kiensa_rde (not signed off): 25 passed; failed: ir, electrical;
     open: slack, record; not applicable: lock, frozen, antenna, levels, faults
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row kiensa_rde:electrical: remove the row
   FAIL  ir           4 of 5 items passed
           fail pending/*: nothing fails under the pending row kiensa_rde:ir: remove the row

Electrical and ir failed only on their pending rows: every item passed,
and both rows are removed.

===================================== =======================================================
check                                 result
===================================== =======================================================
ir                                    VDD 1.69% (11.8 mV at ``clkbuf_sram_23``, beside the
                                      FIFO macros), VSS 1.60%, VDDA 0.197%, VSSA 0.270%,
                                      against 3% and 2%; third pass VDD 11.16%, VSS 5.71%
electrical                            no slew or capacitance miss at any corner in either mode
slack                                 setup -45.1 ps at SS on 35 endpoints (TNS -0.93 ns);
                                      function-mode hold +6.6 ps at FF; shift-mode output
                                      hold of ``scan_out[0]`` -4.1 ps at FF, all else met
drc, lvs, routing                     pass (0 router markers)
rebuilt                               7 of 7: the rebuilt LEF, Liberty and SDC equal the
                                      views committed from this database
clocks, crossings, equiv, gatesim,    pass
power, rtl, bench, mutants, coverage
===================================== =======================================================

The IR drop is the grid trial's estimate of 1.8% borne out; the worst point
lies on the FIFO register files, as the trials predicted. The project's
checks: ``make clock-tree`` fails insertion (536.5 ps max, mean 435.8 ps)
and spread (172.7 ps, registers 161.0 ps), with 17,165 hold buffers in
138,444 cells and ``clk_core_out`` +21.3 ps from the egress flops; ``make
slvt`` 4.55%, ``make vdda-drop`` 0.197%, ``make latency``, ``make
xcheck``, ``make scan-shift`` (16 chains) and ``make check-floorplan``
(53.7%) pass. The global route estimate of the same tree gave 526.2 ps and
162.5 ps (``make clock-tree CLOCK_GLOBAL_ROUTE=1``), within 10 ps of the
extracted figures.

Where the tree spreads
----------------------

``make clock-tree`` with ``CLOCK_ARRIVALS`` set writes each sink's late
arrival with its place and clock net. On the fourth pass's extracted
database the mean arrival (ps after the PLL output, SS) in 50 um tiles,
north at the top, west at the left, for the free-running register tree
(15,068 sinks) and for the gated branches (7,082)::

   free       x  0-50  50-100 100-150 150-200 200-250 250-300 300-350
   150-200        -     417     432     434     444     426     425
   100-150      418     420     429     437     440     449     448
    50-100      409     414     413     475     471     521     524
     0-50       400     409     405     490     492     527     527

   gated
   150-200        -       -       -       -     401     405     405
   100-150      389     389     385     398     399     402     408
    50-100        -     387     410     420     404     448     467
     0-50         -       -     428     417     404     461     459

The free-running tree reaches the ring block in the south-east about 100
ps after the west of the block, and the gated branches there (ring
staging, egress entries) arrive 60 to 70 ps before the free registers
beside them. The tree was balanced on placement estimates to 86.5 ps; the
routed wire into the ring block, between and around the ring macros, is
what the builder did not see. The worst setup paths of both the third and
the fourth pass run from a free-running register to a gated one clocked 67
to 73 ps earlier. This points the tree work at the branches into the ring
block (their routes around the macros and their layers) and at the gated
branches' balance, rather than at the estimate of ``runs/estimates.rst``.

The same tree read on global route estimates at three points of the flow
(``make clock-tree CLOCK_GLOBAL_ROUTE=1``; the first two routed in a
session of their own with the platform's global route settings, the last
the global route stage's own database):

================================= ============ ============ ============
``clk_core`` at SS                tree built   tree stage   global route
                                               end          stage end
================================= ============ ============ ============
insertion max / mean (ps)         517.0/431.6  503.6/431.6  526.2/441.3
spread over registers (ps)        134.4        119.6        144.8
free tree, south-east tiles (ps)  470 to 477   476 to 481   512 to 519
================================= ============ ============ ============

The south-east loses about 40 ps in the global route stage. The latest
sink (``g_ring[4].u_ring.range_next[8]_reg``, 536.5 ps extracted) hangs on
the branch net ``clknet_2_2_0_clk_core_regs``, from its level-2 buffer at
(263.7, 98.8) um to two level-3 buffers at (225.8, 60.8) and (297.5, 60.5)
um in the channels between the ring macros. Its wire delay to the second
reads 45.0 ps (151 ps slew, 43.9 fF) at the tree stage's end and 70.9 ps
(233 ps slew, 54.5 fF) at the global route stage's end. In the final DEF
the net runs 289 um (M5 64 um, M6 80 um, M7 44 um, M2 to M4 102 um) for
a span of about 150 um, north to y = 120 um and east to x = 336 um around
the macros. One unbuffered branch into the ring block, routed around the
macros, thus sets the late end of the tree; the builder placed no
repeater on it, and its estimate of the route is straight. Buffers on the
branch nets into the ring block, placed by script north of the macros or
in the channels, are the next change to the tree.

The builder's own obstruction awareness was tried again on the same
placement (``-no_obstruction_aware`` taken out of ``CTS_ARGS``, tree step
only, 8 threads, 74 s), judged on global route estimates against the tree
of the fourth pass built the same way: insertion 535.1 ps against 517.0
ps, spread over registers 153.5 ps against 134.4 ps. It stays off.

A repeater on that branch
-------------------------

``flow/trials/branch_repeater.tcl`` put one BUFx12f on
``clknet_2_2_0_clk_core_regs`` at (297.5, 92.0) um, north of the channel
that holds ``clkbuf_3_5_0_clk_core_regs``, to drive that buffer alone, on
the global route stage's database of the fourth pass, and routed the
changed nets again. On global route estimates:

================================= ============== ==============
``clk_core`` at SS                as routed      one repeater
================================= ============== ==============
insertion max / mean (ps)         526.2 / 441.3  489.9 / 431.9
spread over all sinks (ps)        162.5          126.1
spread over registers (ps)        144.8          108.4
free tree, south-east tiles (ps)  512 to 519     453 to 460
================================= ============== ==============

One buffer takes 36 ps off the late end and off the spread, since both
halves of the branch now see a shorter wire. The next tree carries
repeaters on the long branch nets into the ring block, chosen by their
routed length and placed by script after the tree, and then balances the
gated branches against the free tree. The figures are estimates on a
database whose hold repair was made for the old tree, so they show the
tree only.
