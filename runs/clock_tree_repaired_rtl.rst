Clock tree of the repaired RTL
==============================

The tree stage of row 56 ran on the placement of the repaired RTL (open
ring words, reworked FIFO reader, 36 clock gates on ``clk_core``). Its
clock-out step left ``clk_core_out`` outside 30 ps of the egress port flops,
and its setup repair began at -268.4 ps and ran for hours. We read that
tree's database (``4_2_cts_tree.odb`` of row 56, read only), found the
causes, changed the tree stage and ran it again on the current placement of
the same RTL (``/var/cache/kiensa-ck/flow``, place hash
``9841e5add289be18``) at 6 threads.

Egress port flops
-----------------

The check counts 649 egress flops: the launch flops of the ``eg*`` and
``occ*`` outputs and the capture flops of the ``eg*`` inputs, the core
reset synchronizer among them. On row 56 they hung on six taps (116 free
flops) and on the two skid head gates (532 flops):

============================== ===== ================== =======================
clock source                   flops late arrival (ps)  note
============================== ===== ================== =======================
skid entry gates (CLK pins)    16    406.0 to 411.1     no flops: ENA endpoints
core reset synchronizer, tap 3 1     456.8              lead by design
tap 6                          5     470.0 to 471.4
taps 9, 10, 11, 14, 15         111   490.1 to 515.9
head gates of both ports       532   492.9 to 506.5
============================== ===== ================== =======================

The flow's clock-out step took every instance with a ``CLK`` pin in the
ports' fan-in and fan-out, so it counted the 16 skid entry gates, whose
enables the egress inputs reach. That is where its 402.1 ps came from, and
it aimed the port 50 ps early. ``make clock-tree`` (registers only, early
and late averaged) read 425.6 to 481.8 ps on the same database, with the
port at +19.8 ps from the earliest flop and -36.4 ps from the latest.

Fix: the free egress flops leave the regions for a tap of their own
(``clkbuf_tap_egress``), fed from the branch net of the nearest tap like a
gate, with four leaves cut by script; the builder had made the 116 flops a
tree four levels deep. The clock-out step takes the check's set of
registers, measures both sides midway between early and late at SS, tries
the egress tree's nets and then the buffer's size.

Setup repair after the tree
---------------------------

The failing end points of row 56 were timed four ways at SS (3,000 paths,
2,396 failing with propagated clocks):

=============================================== ========= ==========
timing of row 56's tree                         WNS (ps)  TNS (ns)
=============================================== ========= ==========
placement (ideal clocks, placement estimate)    -3.1      -0.013
tree database, ideal clocks, placement estimate -46.2     -0.214
tree database, ideal clocks, tree's route       -285.1    -64.0
tree database, propagated clocks, tree's route  -268.4    -105.5
=============================================== ========= ==========

So the tree's skew is not what set the start. The worst paths run from the
core reset synchronizer's clear through nets that the tree's route took
2.5 times their placement length (17.7 to 44.4 fF on the net into
``u_egress1.band_data[236]_reg/D``, 539 ps of slew), and 1,572 of the
failing end points fail with ideal clocks. The clocks cost a further 15 ps
at the median end point and 41 ns of TNS, mostly early captures inside
taps (``u_scanner.sc_window``, 276 of 283 end points pass at zero skew)
and the intended leads of gates and SRAM clocks. A trial of
``repair_design`` on that database fixed 585 slew and 22 capacitance
violators in 259 s and took it to -220.2 ps and -78.8 ns.

Fixes: the repair session runs ``repair_design`` before ``repair_timing``;
every leaf earlier than the 90th percentile of the registers gets delay
ahead of its leaf buffer; and the tree's route keeps the global route
stage's 15% on M5 and M6.

Top-level branch nets
---------------------

The flow of row 56 on the current placement (first session and route of
this folder, before any change) gave the registers of tap 9 a mean of
809.1 ps before the balance, and tap 8 and the gates of rings 1 to 3 700
to 760 ps, against 331 to 471 ps for most groups. ``clknet_top_2_10`` and
``clknet_top_3_100`` carried 14 ring gates, three SRAM points, four taps
and a level-3 buffer across the ring block, and the route made each a chain (146.6 and 272.0 ps on the two
nets). The balance followed tap 9 to 809.1 ps and put in 841 buffers; that
run stopped later in its clock-out step and is not counted below. With the
15% headroom alone the taps' inputs still read 238 to 338 ps and 520 and
533 ps for taps 8 and 9. Two or more gates on one branch net now hang on a
feed buffer at their middle.

Results
-------

``make clock-tree BUILD=/var/cache/kiensa-ck/flow CLOCK_ODB=.../4_2_cts_tree.odb
CLOCK_GLOBAL_ROUTE=1``, SS, on each tree's own global route:

================================= ================= ==================
figure                            row 56            this run
================================= ================= ==================
insertion min/mean/max (ps)       421.5/495.3/532.6 380.2/444.7/514.8
register spread (ps)              86.5              92.6
SRAM leads (ps)                   -8.7 to 65.5      30.2 to 69.9
egress flops (ps)                 425.6 to 481.8    379.4 to 423.1
clk_core_out from earliest/latest +19.8 / -36.4     +78.9 / +35.2
reset lead (ps)                   40.7              30.3
balance buffers                   227               53 groups, 872 leaves
tree route (s)                    765 (6 threads)  533 (6 threads)
repair start                      -268.4 ps, 2,398  -221.9 ps, 1,412
================================= ================= ==================

::

   [INFO FLW-0961] clk_core_out (BUFx4_ASAP7_75t_SL) on clknet_leaf_1_egress_clk_core: -0.6 ps from the middle of 649 egress flops (385.2 to 422.8 ps, 37.7 wide), -59.4 ps before.
   FAIL clock_out: clk_core_out port at 458.3 ps, +78.9 ps from the earliest and +35.2 ps from the latest of 649 egress flops (379.4 to 423.1 ps, mean 409.7; limit 30 each)
   PASS reset_lead: u_clkrst.u_rst_core.u_stage2/CLK at 379.4 ps, 30.3 ps ahead of the mean of the egress flops (window 30 to 40)

The egress flops now lie within 43.7 ps, the synchronizer's lead included,
so a port at their middle would be 21.9 ps from each. The step still
missed: it read the port as the generated clock ``clk_core_out``, whose
latency in the flow's session, with both corners loaded, mixes the corners
(the trap that sign-off's help names). A session of its own on the same
database read that latency as 395.2 ps, where the check at SS alone reads
458.3 ps, and ``clk_core`` does not reach the port pin there
(``FLW-1052`` in that session). The committed step reads ``clk_core`` at
the clock-out buffer's output instead; it has not run in a tree stage.

Insertion fell by 17.8 ps, but the register spread grew by 6.1 ps: the
leaf balance took leaf means from 397.1 to 473.6 ps to 433.8 to 513.4 ps,
so some delayed leaves overshot the 446.2 ps target by up to 67 ps. The
SRAM leads no longer go below zero, but at least four ring pins lead by
only 30.2 to 37.5 ps. Repair
started from a WNS 46.5 ps better with 986 fewer failing end points, and
after ``repair_design`` its TNS over end points was -52.2 ns against
-105.5 ns on row 56. Setup repair ended met, about 50 minutes after the
session began (beside other runs), where row 56's stood at -84.3 ps after
an hour::

       final |       4 |     497 |       88 |      4 |    24 |    +0.0% |    0.128 |   -84062.1 |        0.0 |      0 | g_ring\[5\].u_ring.spec_tail\[4\]_reg/D
   [INFO RSZ-0046] Found 7595 endpoints with hold violations.

Hold repair then began at -221.1 ps on the ``scan_clk`` synchronizer
``u_snap_core.u_sync_request.u_stage1/D`` (row 56: 8,782 end points,
-333.6 ps at the same pin), and the session was stopped 80 iterations in.

What was not run
----------------

The tree stage's first session and route ran by ``make cts``; the balance
and repair sessions ran by the Makefile's own commands (``make orfs-run``)
on that session's route, after a fix to a variable that the scan order
step shares (``leaf``). The repair session was stopped in hold repair, so
there is no database after repair, no hold figure or hold buffer count and
no stage stamp. ``make grt`` did not run, so nothing here is judged on the
global route stage's route. The clock-out step as committed and the leaf
balance's overshoot are open.
