Seventh pass: the designed core clock through the routed stages
================================================================

The seventh pass is the first full pass of release 1.1's core clock: the
top level by script, the local trees by the builder, the balance on the
tree's own global route, and the repair on it (``runs/clock_tree_1_1.rst``
for the trial that led there). It was built on the released placement,
whose stamps are those of release 1.0 (place hash ``64f25e5315d5a9d4``,
rebuilt in this build folder in 39 minutes at 12 threads), so it is not
a clean ``make signoff``: synthesis, floorplan and placement were not run
again. Every later stage ran at 12 threads.

The tree stage and the first global route ran by ``make route`` at
``8ae1f3e``, the second global route and the detailed route by ``make
route`` with the flow of ``e6de242`` (the tree stage's inputs unchanged,
so its stamp stood), and the ECO and later stages at the commits named in
their sections.

Tree stage
----------

The three sessions took 1.5, 18.5 and 42.5 minutes (62.5 in all, peak
4.8 GB for the whole ``make``). The balance put 92 buffers ahead of 44
groups in three rounds (42, 18 and 2 groups) to a target of 457.0 ps, the
latest tap's mean. The lane gate ``g_lane[1]`` read 527.6 ps and was left
in place, as the trial had shown it must be, and the clock points then
took it to 483.4 ps. The reset step moved the core reset synchronizer to
``clknet_2_3_0_tap2_clk_core``, 32.6 ps ahead of the port registers' mean.

``make clock-tree CLOCK_GLOBAL_ROUTE=1`` on the stage's databases, at SS
with the wide rule held at minimum-width resistance:

============================ ================= =========== ================ ========= ==========================
database                     insertion         register    SRAM leads (ps)  reset     hold buffers (scan / SRAM
                             min/mean/max (ps) spread (ps)                  lead (ps) / crossing / functional)
============================ ================= =========== ================ ========= ==========================
``4_2_cts_tree.odb``,        335.4/456.8/539.2 111.5       11.1 to 112.3    34.3      0
its own global route
``4_cts.odb``, after repair  335.4/456.8/539.2 111.5       11.1 to 112.3    34.3      11,759 (4,935 / 1,534 /
                                                                                      49 / 5,241)
``5_1_grt.odb``, the global  307.8/422.8/453.3 65.2        19.4 to 98.7     46.3      12,984 (5,564 / 1,534 /
route stage's route                                                                   63 / 5,823)
============================ ================= =========== ================ ========= ==========================

The repair found 1,173 setup and 6,228 hold endpoints and left setup at
+0.07 ps, but hold at -196.2 ps on ``u_snap_core.u_sync_request.u_stage1/D``
(the synchronizer's first stage, timed on ``scan_clk`` in test mode) with
-3.19 ns of hold TNS::

   final |       0 |      42 |            0 |    +2.5% | -196.208 | -3187.796 | u_snap_core.u_sync_request.u_stage1/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The trial's second run, with the same flow at 6 threads, had met hold in
the same session. The global route stage's repair took the endpoint to
+15.0 ps (below).

The tree read 86 ps earlier at its latest register on the global route
stage's route than on the tree stage's own, with the same clock nets. The
top level's guides lay 68% on M5 to M7 on the tree stage's route and 91%
on the later one (``flow/trials/clock_layers_used.tcl``; guide lengths,
so the via stacks to the pins count as wire on M1 to M4):

======== ===== ======== ====== ====== ====== ====== ====== ====== ====== =====
kind     nets  um       M1     M2     M3     M4     M5     M6     M7     M5-M7
======== ===== ======== ====== ====== ====== ====== ====== ====== ====== =====
top      16    2,211    2.0%   2.0%   2.0%   2.9%   46.0%  44.9%  0.1%   91.0%
tap      16    1,342    3.8%   3.8%   3.8%   11.1%  47.4%  28.9%  1.1%   77.4%
gate     28    937      5.1%   5.1%   5.1%   15.5%  26.9%  39.1%  3.3%   69.2%
branch   128   11,155   5.9%   8.1%   7.1%   14.6%  38.4%  25.6%  0.3%   64.3%
balance  92    610      16.3%  16.3%  15.3%  16.7%  24.4%  11.0%  0.0%   35.4%
sram     22    314      4.0%   8.9%   4.7%   58.6%  4.4%   19.4%  0.0%   23.8%
leaf     782   74,303   17.6%  48.3%  30.7%  2.5%   0.2%   0.6%   0.0%   0.8%
======== ===== ======== ====== ====== ====== ====== ====== ====== ====== =====

The leaf nets, which reach registers, stay on the signal range as the
router spares them; every net above them keeps the clock range M5 to M7
for most of its length. The top level's share on the tree stage's route
was 68.3%, with 18.8% on M4.

Global route
------------

The first global route stage, on the repaired tree, ran its 30 congestion
iterations and stopped::

   M6             1021479        256206           25.08%             4 /  0 / 500
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its congestion report names five M6 edges, each at a capacity of 6 and a
usage of 7, at y = 53 um between x = 183 and 234 um, in the channels
beside the ring macros where the lane buses cross (nets of
``g_lane[0].u_lane.data``). The stage took 25 minutes to fail. The
platform's 25% adjustment on every layer leaves these edges six tracks.
The stage now sets 15% on M5 and M6 (``flow/global_route.tcl``); the other
layers keep 25%.

The second run cleared the overflow in nine iterations::

   M2             1396101        533467           38.21%             0 /  0 /  0
   M3             1908035        777419           40.74%             0 /  0 /  0
   M6             1163000        283338           24.36%             0 /  0 /  0
   M7             1020100         70074            6.87%             0 /  0 /  0
   Total          8611939       2438451           28.31%             0 /  0 /  0

Its repair fixed 240 slew and 3 capacitance violations (392 buffers on
243 nets, 46 cells resized), took setup to +1.2 ps, and put in 533 hold
buffers for 939 endpoints, the synchronizer's among them, to the 15 ps
margin. Antenna repair found nothing. The stage took 36 minutes.

Detailed route
--------------

The route stage took 68 minutes at a peak of 29.8 GB and ended clean; the
router's markers went 64,444, 12,894, 11,220, 544, 50, 17, 11, 11 and 0.
Its hook (``flow/clock_wires.tcl``) read the top level's 14 nets of rule
``clock_top`` after the route::

   [INFO FLW-1031] 5_2_route clock_top total: 14 nets, 1882.547 um, 564 vias.

The longest are the root's H net ``clknet_top_0_`` (354.2 um, 91 vias)
and the west level-2 net ``clknet_top_2_00`` (313.6 um, 101 vias).

ECO round
---------

The extraction before the ECO took 7 minutes and read, with the flow's
constraints and the ECO's additions::

   slow setup WNS (ps)               -55.7
   slow hold WNS (ps)                -62.0
   slow slew violators                3205
   slow worst slew slack (ps)        -94.8
   fast hold WNS (ps)                -65.9
   fast slew violators                 271
   setup endpoints failing 66, hold endpoints failing 50 (all corners)

The first ECO round of the pass (flow of ``29f0226``) stopped 5.5 minutes
in, in its new SRAM clock step, at the second trial estimate of the first
clock point (``clkbuf_sram_8``, on the ``rx_clk`` tree)::

   [INFO FLW-1070] clkbuf_sram_8 on clknet_1_1_0_clk_rx: lead -3.5 to -3.5 ps.
   [INFO FLW-1070] clkbuf_sram_8 on clknet_1_0_0_clk_rx: lead -9.0 to -9.0 ps.
   Signal 11 received
    2# est::EstimateParasitics::computeAverageCutResistance(sta::Scene*) in /usr/local/bin/openroad.bin
    3# est::EstimateParasitics::parasiticNodeConnectPins(...)
    4# est::EstimateParasitics::estimateWireParasiticSteiner(sta::Pin const*, sta::Net const*, sta::SpefWriter*)

On the trial, the same step had run through all 22 points on the tree
stage's database with global route estimates. Here the session had read
the extraction and scaled the layers' resistance and capacitance for the
repair's estimates before the step. The step was taken out of the round
and the stage run again from its extraction; the reset synchronizer's
steps stayed, and made no estimate, since the lead was 30.5 ps at SS and
14.1 ps at FF, inside both windows.

The stop was repeated twice on copies of the routed database and its
extraction, with and without the layer scaling, and it came each time at
the same point: the estimate of ``clknet_leaf_4_clk_rx`` (33 pins, with
its routed wire and extracted parasitics), the fifth net that the step
estimated. With ``estimate_parasitics -placement`` run over the whole
block first, the same calls went through (leads -59.0 and -42.2 ps for
that point on two leaf nets). The estimator therefore stops on a net that
carries extracted parasitics in a session that has made no estimate of
the whole block yet. The reset synchronizer's steps call the same
estimator, and on a lead outside 30 to 40 ps they would meet the same
fault; on this pass they made no call.

A third copy estimated the whole block from placement first (15 s) and
then ran the step through: it delayed four points that led by 79 to 94 ps
(FIFO banks 0, 1 and 4, ring pair 1) to 57 to 61 ps, all on those
estimates. Reading the extraction back afterwards, so that repair would
see it again, stopped on the step's new nets, which the extraction does
not hold (FLW-0965). A step built this way needs those nets estimated
after the extraction is read again; it has not been written or run.

The second ECO round (flow of ``9fe51c2``, the SRAM step out) ran on the
shared procedures of ``flow/eco_round.tcl`` and took 72.5 minutes at a
peak of 34.5 GB, of which the route of the whole block was 50 minutes.
Repair put in 631 buffers on 439 nets for slew and capacitance, resized
280 cells for setup (+24.8 ps on its estimates against the 25 ps margin)
and met hold on its estimates; 2,957 cells changed or were added and
5,524 nets changed or touch them. Every signal wire was removed and the
block routed again from its guides, but for the 14 nets of rule
``clock_top``, which kept theirs::

   [INFO FLW-0989] Wires of 128071 signal nets removed; 14 clock_top nets keep theirs.
   [INFO FLW-1031] 5_4_eco clock_top total: 14 nets, 1882.547 um, 564 vias.

Wire length and via count of the top level are the detailed route's to
the last digit. The extraction after the round (6 minutes) read:

========================== ========== ==========
figure                     after      before
========================== ========== ==========
slow setup WNS (ps)        +17.3      -55.7
slow setup TNS (ps)        0.0        -908.3
slow slew violators        5          3,205
slow worst slew slack (ps) -29.9      -94.8
fast hold WNS (ps)         -0.3       -65.9
fast hold TNS (ps)         -0.3       -712.7
========================== ========== ==========

Setup came out 17.3 ps clear, where the sixth pass's ECO round had left
-2.3 ps. The round's verdict was not clean::

   [INFO FLW-1036] Verdict after the round: slow max_slew violators 5; fast hold_wns -0.3 ps.

The five slew pins are on signal nets (up to 349.9 ps against 320), and
the hold miss is the shift mode's reset removal at
``u_clkrst.u_rst_core_cnt.u_stage1/RESETN`` (-0.25 ps), a check that the
ECO's constraints add because sign-off makes it. So one routed round did
not suffice on this pass, and the touch-up round followed.

The tree on the ECO round's routed database (``clock_tree_seventh_pass.png``,
drawn by ``flow/handoff/picture_data.tcl`` and
``flow/handoff/picture_clock.py`` from ``5_4_eco.odb``): the top level in
navy from the test mux in the south-west over the macros to the 16 taps,
drawn straight from driver to load, with the local trees in light blue.

.. image:: clock_tree_seventh_pass.png

Touch-up round
--------------

The touch-up round (flow of ``9fe51c2``) read the ECO round's extraction,
found the reset synchronizer 30.1 ps ahead of the registers' mean at SS
and 13.3 ps at FF and left it, put 3 buffers on the 2 slew nets that its
narrower margin found, resized 4 cells and put in 359 hold buffers for
384 endpoints under the 15 ps margin; 386 cells and 781 nets changed. It
then removed the wires of 133,626 signal nets, kept the 14 of rule
``clock_top``, and routed the block again from its guides, 7 minutes into
the session. The route took 53 minutes (markers after each iteration
67,371, 7,974, 4,744, 402, 26, 3, 3 and 0), and the session 60.4 minutes
at a peak of 34.7 GB. The top level kept its wires once more::

   [INFO FLW-1031] 5_5_eco_touch clock_top total: 14 nets, 1882.547 um, 564 vias.

Its extraction and report (8 minutes) read, beside the figures before the
ECO round:

========================== ========== ==========
figure                     after      before
========================== ========== ==========
slow setup WNS (ps)        +21.0      -55.7
slow slew violators        0          3,205
fast hold WNS (ps)         +11.7      -65.9
fast hold TNS (ps)         0.0        -712.7
========================== ========== ==========

and its verdict was clean::

   [INFO FLW-1036] Verdict after the round: clean.

Fix round in place of the touch-up
----------------------------------

What the ECO round left (two slew nets and 0.25 ps of hold) needs no new
cell. A fix round of threshold-voltage swaps (``flow/eco_fix.tcl``, commit
``b9cebe4``) was tried on a copy of the ECO round's database and
extraction, 3 threads, beside the touch-up. The copy ran the script
without its report before the swaps; the constraints took 4 minutes. It
swapped the driver of each slew net to its SL twin and, for the removal
miss, the endpoint register, whose SL twin has the shorter removal time::

   [INFO FLW-1040] g_ring\[2\].u_ring.rt_data\[4\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL: -29.91 to 0.00.
   [INFO FLW-1040] u_egress0.band_data\[387\]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL: -4.81 to 0.00.
   [INFO FLW-1040] u_clkrst.u_rst_core_cnt.u_stage1 DFFASRHQNx1_ASAP7_75t_L to DFFASRHQNx1_ASAP7_75t_SL: -0.25 to 3.33.
   [INFO FLW-1042] 3 cells swapped; left after the swaps in this session: none.

The first net is the register's QN with four pins over the limit (up to
349.9 ps). With the extraction read again, which no swap changes, the
figures were setup +17.3 ps, hold +2.3 ps at FF (the core counter
synchronizer's set removal), no slew or capacitance violator, and::

   [INFO FLW-1036] Verdict after the round: clean.

The session took 8 minutes (6.3 GB). On this pass, then, one routed ECO
round and a fix round without a route suffice, where the touch-up took 68
minutes with its extraction. The flow now runs the fix round first and the
touch-up only when the fix round's verdict is not clean. The first attempt
of the script stopped on a name lookup (the database keeps the escapes of
bracketed names that reports drop, FLW-1041), the second with signal 11 in
``sta::Path::vertex`` when it read a path found before a swap; the third is
the one above. The same lookup fault left ``flow/eco_swap.tcl`` blind to
every cell with a bracketed name, registers among them; both now look pins
up through the timer (``eco_db_iterm``).

The ECO round's hold margin did not hold on the removal check: it was met
with 15 ps on estimates and read -0.25 ps routed. The repair sessions now
also read ``flow/sdc/kiensa_rde_eco_repair.sdc``, which lowers ``rst_n``'s
minimum input delay by 20 ps for repair only; it has not run on a pass yet.

Swaps, final stage and views
----------------------------

On the touch-up's database the swaps (8 minutes, 6.2 GB) found setup at
+21.0 ps, over their 10 ps target, and swapped nothing::

   [INFO FLW-0951] 0 cells swapped to SL; setup WNS at slow 21.0 ps.

The final stage took 12.5 minutes (6.3 GB) and ``make -j4 handoff-views``
11.7 minutes (3.9 GB); ``make handoff-update`` then copied the views into
``handoff/`` for sign-off's comparison, uncommitted.

Sign-off of the pass
--------------------

``signoff run signoff/kiensa_rde.toml -j 12 --record`` on the final
database (flow of ``797f8d5``, started 07:55) beside the project's checks
at 2 threads:

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 70.521 ps (at most 60), u_clkrst.u_rst_core.u_stage2/CLK; 27 of 23221 pins over
           fail slew/shift/TT: 70.521 ps (at most 60), u_clkrst.u_rst_core.u_stage2/CLK; 27 of 23221 pins over
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M6: 111 in .../violations.txt: _001758_ and clknet_top_0_ at 119.912 97.712 um, ...
   SIGNOFF FAIL kiensa_rde (not signed off): 26 passed; failed: routing, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

It took 78.5 minutes at a peak of 13.6 GB. Setup +21.0 ps and hold
+12.5 ps (sign-off's figures), slack in both modes, DRC, LVS, IR,
crossings, equivalence, the gate-level runs and the bench passed. The
record it wrote is not kept: ``runs/signoff.csv`` stays release 1.0's,
and so do the views in ``handoff/``.

The project's checks on the same database (``make latency xcheck slvt
clock-tree scan-shift check-floorplan``): latency 8 of 8, xcheck 1 of 1,
scan shift and capture through 16 chains, floorplan checks and SLVT share
(1.6%) pass; ``make clock-tree`` fails on four items::

   FAIL insertion: clk_core at SS from the PLL output over 22150 register and 17 SRAM clock pins: min 307.2, mean 401.2, max 435.1 ps (limit 350, target 320)
   FAIL skew: clk_core at SS over 22149 registers: 74.4 ps from 360.8 to 435.1 ps (limit 40; SRAM clocks and the core reset synchronizer apart)
   FAIL sram_lead: 17 SRAM clock pins lead their launch registers' mean by 14.5 to 94.4 ps, mean 59.3 (window 45 to 75)
   PASS clock_out: clk_core_out port at 354.1 ps, -8.9 ps from the mean of 649 egress flops (363.0 ps, spread 342.8 to 384.4, 41.5 ps wide; limit 30)
   FAIL reset_lead: u_clkrst.u_rst_core.u_stage2/CLK at 342.8 ps, 20.1 ps ahead of the mean of the egress flops (window 30 to 40)
   PASS hold_classes: 14392 hold buffers: 6643 on scan links, 1534 on SRAM inputs, 69 on crossings timed together on scan_clk, 6146 on functional paths

Insertion is 435.1 ps extracted at SS, the best figure yet (release 1.0:
507.0 ps) and 85 ps over the limit. The reset synchronizer's lead reads
20.1 ps against the egress flops' mean, where the ECO steps measured 30.1
ps against the mean of all registers; the two references differ by
10 ps on this tree.

Estimate against extraction (step 7 of the plan), the global route
stage's arrivals against the final extraction::

   make compare-arrivals ARRIVALS_ESTIMATE=.../arrivals_5_1_grt.tsv ARRIVALS_EXTRACTED=.../arrivals_final.tsv
   latest register g_ring[1].u_ring.rt_data[244]_reg/CLK: estimate 450.0 ps, extracted 435.1 ps, difference -14.9 ps
   insertion: estimate 453.3 ps, extracted 435.1 ps, difference -18.2 ps
   difference over all registers: -44.3 to +3.7 ps, median -23.4 ps
   compare_arrivals: PASS, within 20 ps

Fix path through sign-off
-------------------------

The fix round's database (above) went on through the swaps, the final
stage and the views with the flow of ``b9cebe4``, in a build folder of its
own beside the pass (swaps 9.3 minutes at 2 threads, no cell swapped at
+17.3 ps; final 11 minutes at 4 threads; views 9.9 minutes), and
``signoff run -j 6 --record`` there read::

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 75.545 ps (at most 60), g_ring[1].u_ring.rt_data[244]_reg/CLK; 24 of 23221 pins over
           fail slew/shift/TT: 75.545 ps (at most 60), g_ring[1].u_ring.rt_data[244]_reg/CLK; 24 of 23221 pins over
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M6: 92 in .../violations.txt: _015129_ and clknet_top_trunk_1 at 89.196 101.744 um, ...
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   SIGNOFF FAIL kiensa_rde (not signed off): 26 passed; failed: routing, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Setup +17.3 ps and hold +2.3 ps (sign-off's figures), DRC, LVS, IR and
the bench passed. ``make clock-tree``: insertion 438.4 ps, register spread
78.2 ps, SRAM leads 15.4 to 96.3 ps, reset lead 19.2 ps; 14,014 hold
buffers (6,332 scan, 1,534 SRAM, 68 crossing, 6,080 functional). Its record
was not kept: ``runs/signoff.csv`` stays release 1.0's.

What sign-off found
-------------------

Three faults that the designed tree brought, none of them in release 1.0:

- Clock slew. The fix path's 24 pins (27 on the touch-up path, worst
  70.5 ps at the core reset synchronizer) lie on three builder nets; at SS on the
  extraction: ``clknet_leaf_16_tap7_clk_core`` (32 sinks straddling rings 1
  and 3, 77.9 ps, the latest register of the block among them),
  ``clknet_leaf_32_tap2_clk_core`` (28 sinks, 64.3 ps) and
  ``clknet_2_3_0_tap2_clk_core``, the tap 2 net that the reset step hung
  the core reset synchronizer on (81.0 ps at that pin). SS read within
  3 ps of TT there. Fix (``5548343``): the ECO round splits every clock
  net of 8 or more loads with a sink over 50 ps, a copy of its driver
  taking the far half of the loads. On a copy of the fix path's final
  database it split six nets (two of them ``rx_clk`` leaves at 63.1 and
  55.1 ps), 6 to 16 loads each; it has not run in an ECO round yet.
- ``scan_clk`` meets the three test muxes with no buffer: release 1.0's
  builder built a tree on it, this flow builds only the tap nets. Fix: the
  tree stage puts ``clkbuf_port_scan_clk`` beside the port (tried on the
  released placement: placed legally, driving the three mux pins); it has
  not run in a tree stage yet.
- Wide-wire spacing. The tech LEF's spacing table asks 0.072 um beside any
  wire 0.033 um or wider on M6 and M7. A count of wire pairs in DEF (a
  one-off script, not part of the flow) found none nearer than that beside
  a ``clock_top`` wire in the route stage's database, where every net is
  routed at once, and 168 in the fix path's final database (the ECO
  round's route around the kept top level), matching sign-off's 92 markers
  (111 on the touch-up path) on the track next but one (0.032 um from the 0.16 um wire). The router
  does not keep the wide wire's spacing for wires it routes beside kept
  ones. Fix: for the ECO rounds' routes, obstructions 0.032 um wide and
  0.072 um off every wide segment (274 beside 81 segments on that
  database), removed before the database is written; not yet routed with.

Stage times
-----------

At 12 threads, from the stage logs; memory is the peak of the stage's
largest session where it was recorded.

=========================== ========== =========
stage                       time       memory
=========================== ========== =========
synthesis to placement (1)  39 min     2.1 GB
tree stage                  62.5 min   4.8 GB
global route                36 min     n/a
detailed route and fill     68.5 min   29.8 GB
ECO round with extractions  85.5 min   34.5 GB
touch-up with extraction    68.5 min   34.7 GB
fix round (2)               8 min      6.3 GB
swaps                       8 min      6.2 GB
final stage                 12.5 min   6.3 GB
views, 4 jobs               11.7 min   3.9 GB
sign-off run                78.5 min   13.6 GB
=========================== ========== =========

(1) The release 1.0 placement rebuilt in this build folder before the
pass (``runs/clock_tree_1_1.rst``).

(2) 3 threads, on a copy, without its report before the swaps.

The sign-off run took 78.5 minutes here against 51 on the sixth pass: for
most of it the fix path's sign-off ran beside it at 6 jobs, so both were
slowed. With the fix round in place of the touch-up, a clean ``make
signoff`` of this flow adds to about 39 + 62.5 + 36 + 68.5 + 85.5 + 11 +
8 + 12.5 + 12 + 55 = 390 minutes (6 h 30 min), with the sign-off run at
the sixth pass's 51 minutes plus the views' checks; with the touch-up it
would be about 7 h 30 min. Neither is inside six hours. The largest parts
are the three detailed routes (route stage, ECO round, and the touch-up
when it runs) and the tree stage's repair (40 minutes of
``repair_timing``).

One cut was tried and dropped: the placement's ``repair_design`` took 23
minutes at 12 threads with as much system time as user time, which looked
like threads waiting on each other. Run again at 3 threads on the same
database beside the touch-up (so not on an idle machine), it had reached
99,000 of its 111,606 nets after about 23 minutes, the whole
step's time at 12 threads, and was stopped.

Not run
-------

No pass has run the fixes for the three sign-off failures (the clock net
split, the ``scan_clk`` buffer and the keep-outs beside the wide wires),
so no figure here is a sign-off figure of release 1.1. The hand-off views
were built on both paths to pass sign-off's rebuilt check and were not
committed.
