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
