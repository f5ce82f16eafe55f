Runs
====

One row per run that decided something. WNS is for ``clk_core`` and TNS
over all endpoints, both at the slow corner; hold is the worst hold slack
at the fast corner. Time is the wall time of the stage, memory its peak.

=================== ======= ======== ======== ========= ======= ====== ======= ========= =========== =========== ======
run                 stage   WNS (ps) TNS (ns) hold (ps) GR ovfl DRC    cells   hold bufs spread (ps) time        memory
=================== ======= ======== ======== ========= ======= ====== ======= ========= =========== =========== ======
size study          synth   n/a      n/a      n/a       n/a     n/a    121,466 n/a       n/a         n/a         n/a
place, LANES 1      place   -828     -455     n/a       n/a     n/a    n/a     n/a       n/a         n/a         n/a
trial repair_timing place   -86      -3.0     n/a       n/a     n/a    n/a     n/a       n/a         n/a         n/a
place with repair   place   -0.6     -0.001   n/a       n/a     n/a    n/a     n/a       n/a         n/a         n/a
frozen RTL          place   -22.6    -0.023   n/a       n/a     n/a    113,653 n/a       n/a         43 min (1)  2.9 GB
first pass          cts     -0.04    -0.000   -93 (2)   n/a     n/a    136,452 17,249    177 (3)     n/a         n/a
first pass          grt     n/a      n/a      n/a       0       n/a    n/a     n/a       n/a         13 min      n/a
first pass          route   n/a      n/a      n/a       0       27 (4) n/a     n/a       n/a         114 min     29 GB
first pass          signoff -353     -16.7    -241      0       16 (5) n/a     n/a       n/a         52 min      n/a
second pass         cts     +0.5     n/a      -56.4 (2) n/a     n/a    n/a     17,372    114 (3)     29 min      1.9 GB
second pass         grt (6) n/a      n/a      -72.8 (2) 0       n/a    n/a     n/a       n/a         140 min     n/a
third pass          cts     -0.4     -0.001   +4.1 (2)  n/a     n/a    133,121 14,084    112 (3)     40 min      3.5 GB
third pass          grt     +0.08    0.000    +15.0 (2) 0       n/a    n/a     15,665    n/a         66 min      5.7 GB
third pass          route   n/a      n/a      n/a       0       0 (4)  n/a     n/a       n/a         76 min      26.3 GB
third pass (7)      signoff -179     -8.95    -13.5     0       0 (5)  137,772 18,183    176 (8)     45 min      13.2 GB
third pass          eco     -40.9    -1.55    +9.4      0       0 (4)  138,755 18,736    n/a         92 min      32.8 GB
third pass          final   n/a      n/a      n/a       n/a     n/a    138,755 n/a       n/a         7 min       6.1 GB
third pass          signoff -40.9    -1.55    +9.4      0       50,020 138,755 18,736    175 (8)     52 min      13.5 GB
third pass (9)      eco     n/a      n/a      n/a       0       5,780  n/a     n/a       n/a         113 min     32.1 GB
third pass (10)     eco     -44.1    -1.62    +7.3      0       0 (4)  139,696 18,753    n/a         120 min     32.5 GB
third pass (10)     final   n/a      n/a      n/a       n/a     n/a    139,696 n/a       n/a         8 min       n/a
third pass (10)     signoff -44.1    -1.62    +7.3      0       0 (5)  139,696 18,753    176 (8)     47 min      n/a
fourth pass         cts     n/a      n/a      n/a       n/a     n/a    n/a     12,919    87 (3)      71 min      3.0 GB
fourth pass (11)    grt     +0.66    0.000    +15.0 (2) 0       n/a    135,905 16,261    86 (3)      65 min      5.7 GB
fourth pass (12)    route   n/a      n/a      n/a       0       0 (4)  n/a     n/a       n/a         50 min      30.0 GB
fourth pass (13)    eco     n/a      n/a      n/a       n/a     n/a    n/a     n/a       n/a         10 min      n/a
fourth pass (12)    eco     -45.1    -0.93    -3.8      0       0 (4)  138,444 17,165    n/a         85 min      35.0 GB
fourth pass         final   n/a      n/a      n/a       n/a     n/a    138,444 n/a       n/a         8 min       6.5 GB
fourth pass         signoff -45.1    -0.93    -4.1 (14) 0       0 (5)  138,444 17,165    173 (8)     46 min      n/a
layer-share tree    cts     n/a      n/a      n/a       n/a     n/a    133,943 14,888    136 (15)    73 min      n/a
obstruction-aware   cts     n/a      n/a      n/a       n/a     n/a    n/a     n/a       154 (16)    1 min       2.9 GB
clock adjustments   grt     n/a      n/a      n/a       n/a     n/a    n/a     n/a       73 (17)     15 min      n/a
fifth pass (18)     cts     n/a      n/a      n/a       n/a     n/a    131,946 12,919    n/a         64 min      3.6 GB
fifth pass (19)     grt     +0.2     0.000    +5.9 (2)  0       n/a    133,386 13,730    118 (3)     48 min      6.0 GB
fifth pass          route   n/a      n/a      n/a       0       0 (4)  n/a     n/a       n/a         48 min      29.9 GB
fifth pass (20)     eco     -2.3     -0.002   -13.7     0       0 (4)  n/a     n/a       n/a         72 min      34.9 GB
fifth pass          final   n/a      n/a      n/a       n/a     n/a    135,850 14,605    149 (8)     8 min       n/a
fifth pass (21)     signoff -2.3     -0.002   +6.2      0       0 (5)  135,850 14,605    149 (8)     44 min      n/a
touch-up trial (22) touch   n/a      n/a      n/a       n/a     n/a    n/a     n/a       n/a         n/a         30 GB
fifth pass (23)     touch   n/a      n/a      n/a       n/a     49 (4) n/a     n/a       n/a         46 min      34.0 GB
fifth pass (24)     touch   n/a      n/a      n/a       n/a     n/a    n/a     n/a       n/a         114 min     35.0 GB
whole-route (25)    touch   -0.8     -0.001   +10.2     n/a     0 (4)  n/a     n/a       n/a         65 min      35.4 GB
sixth pass (26)     touch   -1.9     -0.002   +10.3     n/a     0 (4)  n/a     n/a       n/a         80 min      35.3 GB
sixth pass (27)     swap    +16.5    0.000    +10.3     n/a     n/a    n/a     n/a       n/a         7 min       6.5 GB
sixth pass          final   n/a      n/a      n/a       n/a     n/a    136,008 14,752    152 (8)     10 min      6.5 GB
sixth pass (28)     signoff +16.5    0.000    +11.1     0       0 (5)  136,008 14,752    152 (8)     46 min      n/a
sixth pass (29)     signoff +16.5    0.000    +11.1     0       0 (5)  136,008 14,752    152 (8)     57 min      n/a
sixth pass (30)     signoff +16.5    0.000    +11.1     0       0 (5)  136,008 14,752    152 (8)     51 min      n/a
tree run 1 (31)     cts     n/a      n/a      n/a       n/a     n/a    n/a     0 (32)    73.8 (33)   1 min       n/a
tree run 2 (31)     cts     n/a      n/a      n/a       0       n/a    109,411 0 (32)    121.9 (33)  1 min       n/a
tree run 3 (31)     cts     n/a      n/a      n/a       n/a     n/a    109,439 0 (32)    116.1 (33)  1 min       n/a
tree run 4 (31)     cts     n/a      n/a      n/a       n/a     n/a    109,411 0 (32)    119.9 (33)  1 min       n/a
tree run 5 (31)     cts     n/a      n/a      n/a       n/a     n/a    n/a     0 (32)    96.8 (33)   1 min       n/a
tree run 6 (31)     cts     n/a      n/a      n/a       n/a     n/a    n/a     0 (32)    96.8 (33)   1 min       n/a
tree run 7 (31)     cts     n/a      n/a      n/a       0       n/a    109,439 0 (32)    111.1 (34)  17 min      n/a
1.1 trial (35)      place   n/a      n/a      n/a       n/a     n/a    108,393 n/a       n/a         39 min      2.1 GB
1.1 trial (36)      cts     n/a      n/a      n/a       n/a     n/a    114,673 0 (32)    102.0 (33)  2 min       n/a
1.1 trial (37)      cts     n/a      n/a      n/a       0       n/a    114,673 0 (32)    222.5 (34)  5 min       n/a   
1.1 trial (38)      cts     n/a      n/a      n/a       0       n/a    114,771 0 (32)    97.5 (34)   13 min      n/a
1.1 trial (39)      cts     -2.2     -0.002   -95.7(40) 0       n/a    127,395 12,551    97.5 (34)   52 min      n/a
1.1 trial (41)      cts     n/a      n/a      n/a       0       n/a    114,769 0 (32)    111.4 (34)  13 min      n/a
1.1 trial (43)      cts     -3.7     -0.004   +1.5      0       n/a    128,570 13,718    111.4 (34)  63 min      n/a
1.1 trial (42)      cts     n/a      n/a      n/a       0       n/a    114,811 0 (32)    97.4 (34)   17 min      n/a
seventh pass (44)   cts     +0.1     n/a      -196      0       n/a    126,596 11,759    111.5 (34)  63 min      4.8 GB
seventh pass (45)   grt     n/a      n/a      n/a       500     n/a    n/a     n/a       n/a         25 min      n/a
seventh pass (46)   grt     +1.2     n/a      +15.0 (2) 0       n/a    128,213 12,984    65.2 (34)   36 min      n/a
seventh pass        route   n/a      n/a      n/a       0       0 (4)  n/a     n/a       n/a         68 min      29.8 GB
seventh pass (47)   eco     n/a      n/a      n/a       n/a     n/a    n/a     n/a       n/a         6 min       6.2 GB
seventh pass (48)   eco     +17.3    0.000    -0.3      0       0 (4)  130,719 14,014    n/a         86 min      34.5 GB
seventh pass (49)   eco     +17.3    0.000    +2.3      n/a     n/a    130,719 14,014    n/a         8 min       6.3 GB
seventh pass (50)   eco     +21.0    0.000    +11.7     0       0 (4)  131,100 14,392    n/a         68 min      34.7 GB
seventh pass        swap    +21.0    0.000    +11.7     n/a     n/a    131,100 n/a       n/a         8 min       6.2 GB
seventh pass        final   n/a      n/a      n/a       n/a     n/a    131,100 n/a       n/a         12.5 min    6.3 GB
seventh pass (51)   signoff +21.0    0.000    +12.5     0       0 (5)  131,100 14,392    74.4 (34)   79 min      13.6 GB
seventh pass (52)   signoff +17.3    0.000    +2.3      0       0 (5)  130,719 14,014    78.2 (34)   83 min      n/a
line-rate RTL (53)  place   -150.0   -2.172   n/a       n/a     n/a    n/a     n/a       n/a         88 min      n/a
reader rework (54)  synth   +46.2    0.000    n/a       n/a     n/a    126,928 n/a       n/a         7 min       1.0 GB
repaired RTL (55)   place   -3.1     -0.013   n/a       n/a     n/a    136,286 n/a       n/a         92 min      2.3 GB
repaired RTL (56)   cts     -84.3    -85.3    n/a       n/a     n/a    n/a     n/a       n/a         95 min (57) n/a
repaired RTL (58)   cts     +0.1     0.000    n/a       n/a     n/a    n/a     0 (32)    92.6 (34)   97 min (59) n/a
final RTL (60)      place   -4.1     -0.008   n/a       n/a     n/a    136,340 n/a       n/a         102 min     3.1 GB
final RTL (61)      cts     -15.7    -0.016   -278.8    n/a     n/a    n/a     n/a       n/a         123 min     n/a
final RTL (62)      cts     -2.5     n/a      -10.8     n/a     n/a    n/a     7,325     n/a         250 min     n/a
restart RTL (63)    place   -40.8    -3.4     n/a       n/a     n/a    n/a     n/a       n/a         145 min     n/a
mark read (64)      place   -25.9    -0.087   n/a       n/a     n/a    130,276 n/a       n/a         128 min     n/a
mark read (65)      cts     +0.008   0.000    n/a       n/a     n/a    n/a     0         19.9 (66)   97 min      n/a
middle mark (67)    place   +0.4     0.000    n/a       n/a     n/a    129,513 n/a       n/a         125 min     3.1 GB
middle mark (68)    cts     -9.1     -0.047   +11.6     n/a     n/a    138,366 5,977     19.3 (66)   120 min     n/a
middle mark (69)    grt     -14.6    -0.029   +13.3     0       n/a    140,973 8,311     n/a         78 min      n/a
=================== ======= ======== ======== ========= ======= ====== ======= ========= =========== =========== ======

Notes:

(1) Sum of the stage logs from synthesis to detailed placement, 4 threads.

(2) Flow figure with its 15 ps hold margin, both corners loaded.

(3) Spread of ``clk_core`` at SS over every register and SRAM clock pin
    (``make clock-tree``, placement parasitics); the first two from the
    tree's own figures (286 to 463 and 296 to 410 ps).

(4) Router markers at the end of detailed route (64 iterations on the
    first pass, 17 on the third).

(5) Sign-off DRC markers in judged rules. The 50,020 of the last run come
    from the ECO's lost patch wires (``third_pass.rst``).

(6) Stopped in the repair after global route, whose hold repair had run
    140 minutes at -72.8 ps; the third pass took its place.

(7) The detailed route through the final stage without the ECO stage, in
    a scratch build folder.

(8) As (3), on the routed and extracted tree.

(9) The ECO's second design routing only the changed nets around the kept
    wires: three route attempts, the last leaving 5,780 markers
    (``third_pass.rst``, Second ECO design).

(10) The ECO's second design with the whole-block route (``third_pass.rst``,
     Second ECO round).

(11) Global route with the fourth pass's power grid (``grid.rst``): no
     overflow, M6 24.8% and M7 9.0% used. Run at the lowest priority beside
     the third pass's sign-off; its tree: insertion 396.5 ps, spread 86.5
     ps after the tree (12,919 hold buffers) and 392.0 ps, 86.4 ps after
     global route, on placement parasitics.

(12) 12 threads, in a worktree of commit ``c17a14a`` (route stage as in
     ``f87b1a7``); ``fourth_pass.rst``.

(13) Stopped in repair by RSZ-0074, a net whose kept global route misses
     a pin (``fourth_pass.rst``).

(14) Output hold of ``scan_out[0]`` in shift mode at FF; function-mode
     hold +6.6 ps at FF.

(15) Trial on the fourth pass's placement, the tree estimated at the
     routed layer shares (``estimates.rst``), 3 threads; spread over
     registers on a global route of its own. Not taken.

(16) Trial, the tree step alone with the builder's obstruction awareness,
     8 threads; spread over registers on a global route of its own
     (``fourth_pass.rst``). Not taken.

(17) Trial of ``flow/clock_route.tcl`` on the fourth pass's tree, 4
     threads: spread over registers on global route estimates, 119.5 ps on
     the same tree without it (``clock_route.rst``). Taken.

(18) ``make cts`` in a fresh clone with an empty build folder, 12 threads
     throughout the pass (``fifth_pass.rst``); cells and hold buffers
     counted after the clock adjustments, which add 39 clock buffers and
     no hold buffer. The adjusted tree gave the same figures as the trial
     on the fourth pass's tree, built at 8 threads.

(19) With the clock adjustments of ``clock_route.rst`` (8 minutes) ahead
     of the stage; spread over registers on the stage's own global route,
     73 ps on the adjusted tree before it.

(20) The ECO's own report after its extraction, with the flow's
     constraints and the ECO's additions; 2 slew pins 5 ps over 320 ps.
     Hold is ``scan_out[0]`` against the ECO's 20 ps stricter minimum
     output delay, +6.3 ps against the shift mode's.

(21) ``make signoff`` on the saved stages: SIGNOFF FAIL on electrical (2
     slew pins at 325 ps) and clocks (port skew of the core reset
     synchronizer 49.9 ps against 48), setup open at -2.3 ps on one
     endpoint; hold is shift mode at FF, function mode +7.3 ps.

(22) The touch-up round on the fifth pass's ECO database, 4 threads, beside
     the sign-off run: killed by the kernel for memory in its detailed
     route.

(23) The touch-up round in the clean clone, 12 threads: 160 cells and 315
     nets changed; the route stopped once at pin access and then left 49
     markers that its iterations did not move (FLW-0976).

(24) Again with the nets around markers freed: the markers grew from 49 to
     438 and to 24,051 after the first iteration of the fifth route, which
     was stopped (``fifth_pass.rst``, Touch-up round).

(25) Trial of the touch-up's repairs with every signal wire removed and the
     block routed from its guides, on a copy of the fifth pass's ECO
     database, 12 threads; markers 70,602, 14,499, 12,217, 474, 53, 2, 2
     and 0. Figures from its own extraction with the flow's constraints
     and the ECO's additions, as in note 20. The reset synchronizer's
     lead was not measured, and the trial had no sign-off run.

(26) The touch-up stage with the route of the whole block and a 25 ps setup
     margin, in the clean clone at ``c04124d``, 12 threads; its own
     extraction and report as in note 20 (``sixth_pass.rst``).

(27) ``make eco-swap``: two buffers from L to SL on the reset
     synchronizer's clear to ``u_egress0.band_data[124]_reg``, figures on
     the touch-up's extraction, which the swaps leave exact.

(28) ``make signoff`` at ``6b36490``: every check passes; the verdict line
     read SIGNOFF FAIL only on the stale pending row of the record, which
     the run wrote.

(29) ``signoff run`` at ``03060e9`` on the same build, 6 threads, beside
     the release run (``--release``): both SIGNOFF PASS.

(30) ``make signoff`` at the release commit ``999ff4c`` on the same build,
     12 threads, every stamp current: SIGNOFF PASS.

(31) A tree of the release 1.1 tree stage's first session on the global
     placement of the released RTL, in a scratch build folder, 1 to 3
     threads; runs 1 to 7 of ``clock_tree_1_1.rst``. Cells counted by
     ``make clock-tree``.

(32) A tree alone, not repaired.

(33) Spread of ``clk_core`` at SS over the registers (``make
     clock-tree``, placement parasitics).

(34) As (33), on the tree's own global route, the top level at
     minimum-width resistance; global route time in the time column.

(35) ``make place`` of the released inputs, 12 threads, in an empty build
     folder; placement stamps as release 1.0's. Cells and memory from the
     detailed placement's log.

(36) Release 1.1 tree stage, first session (top level, builder, gates, SRAM
     points), on that placement, 12 threads.

(37) The tree stage's global route (clock layers M5 to M7, no wide rule),
     before the balance; no overflow.

(38) After the balance (98 buffers), the reset synchronizer's lead, the
     clock-out buffer, the SRAM points and the scan order, on the same
     global route; before the faults of ``clock_tree_1_1.rst`` were fixed.

(39) The tree stage's repair session on (38), 12 threads, on the tree's
     global route with the flow's 15 ps hold margin, both corners loaded;
     hold buffers by class: 5,013 scan links, 1,512 SRAM inputs, 92
     crossings on ``scan_clk``, 5,934 functional. Spread as before the
     repair still running.

(40) ``scan_clk`` at a synchronizer's first stage; ``clk_core`` -2.0 ps.

(41) The balance session again with the fixes, on a copy of (37), 6
     threads; 56.5 ps without the lane gate ``g_lane[1]``.

(43) The repair session on (41), 6 threads: hold met at both corners;
     hold buffers by class: 5,047 scan links, 2,139 SRAM inputs, 96
     crossings on ``scan_clk``, 6,436 functional.

(42) As (41) with a second balance after the clock points, 6 threads;
     72.3 ps without the lane gate. Not taken.

(44) The tree stage of the seventh pass, 12 threads, on the released
     placement (``seventh_pass.rst``). Hold buffers by class: 4,935 on scan
     links, 1,534 on SRAM inputs, 49 on crossings, 5,241 functional. Hold
     left at -196.2 ps (both corners loaded) on the ``scan_clk``
     synchronizer of (40).

(45) Stopped with GRT-0116: five M6 edges one track over (the router's
     total overflow figure is 500). Memory not recorded.

(46) With 15% adjustment on M5 and M6: no overflow; by class 5,564 /
     1,534 / 63 / 5,823. Spread and hold buffers from ``make clock-tree``
     on its global route.

(47) The first ECO round: signal 11 in the estimator in the SRAM clock
     step (``seventh_pass.rst``).

(48) The second ECO round (flow of ``9fe51c2``), with its two
     extractions. Hold -0.25 ps at the shift mode's reset removal, and 5
     slew pins left; verdict not clean.

(49) Fix round (flow of ``b9cebe4``) on a copy of (48), 3 threads:
     three threshold-voltage swaps, verdict clean.

(50) Touch-up round on (48) (flow of ``797f8d5``), with its extraction;
     verdict clean.

(51) ``signoff run -j 12 --record`` on the final database of (50), beside
     the project's checks. Failed routing (111 spacing markers beside
     kept wide wires), clocks (27 clock pins over 60 ps of slew at TT, worst
     70.5 ps) and electrical (``scan_clk`` unbuffered).

(52) The fix path: (49) through the swaps, final stage, views and
     ``signoff run -j 6`` in a build folder of its own. Failed routing
     (92 spacing markers beside kept wide wires), clocks (24 clock pins
     over 60 ps of slew at TT) and electrical (``scan_clk`` unbuffered).

The passes: first, flow of ``cb4d6ea`` on the RTL of ``2cc0a92``; second,
frozen RTL with the tree of ``2c5b471``; third, frozen RTL with the
balanced tree and the steps on the timed tree (``clock_tree_balanced.rst``);
fourth, the third with the power grid of ``grid.rst`` (commit ``c99836f``)
and, from the ECO on, estimates scaled to extraction (``estimates.rst``);
fifth, the fourth from a clean checkout with the clock adjustments
(``fifth_pass.rst``); sixth, the fifth with the touch-up's route of the
whole block and the Vt swaps (``sixth_pass.rst``); seventh, release 1.1's
designed core clock on the released placement (``seventh_pass.rst``).
Area is the frozen outline throughout: core 68,211 um2.

Records: ``size_study.rst``, ``place_lanes1.rst``, ``cts_trial_lanes1.rst``,
``cts_lanes1.rst``, ``first_pass.rst``, ``outline.rst``,
``clock_tree_balanced.rst``, ``second_pass_grt.rst``, ``third_pass.rst``,
``grid.rst``, ``handoff.rst``, ``estimates.rst``, ``fourth_pass.rst``,
``clock_route.rst``, ``fifth_pass.rst``, ``sixth_pass.rst``,
``wide_wire.rst``, ``clock_tree_1_1.rst``, ``seventh_pass.rst``,
``clock_tree_repaired_rtl.rst``.

(53) Synthesis and placement of the read-credit and writer repairs (RTL
     of ``982ed2e``, before the END-slot change) at 6 threads beside the
     RTL work, to see the new logic's timing; flow of ``a7fc8a3``. The
     worst path ends at the reader's work estimate
     (``u_fifo_rd.in_flight[3]_reg``); ``runs/line_rate_repair.rst``.

(54) Synthesis alone of the reworked FIFO reader (RTL of ``c510510``) at
     4 threads, timed in OpenSTA at SS with the flow constraints and no
     wires, so WNS is no placement figure. The worst ``clk_core`` end point
     is the port ``eg0_req_ready``; the reader's worst is +185.1 ps at
     ``u_fifo_rd.over_stay_reg``. The RTL before it (``6e7cb86``), timed the
     same way, gives -208.1 ps at ``u_fifo_rd.credits[1]_reg`` and 125,462
     cells. Record: the run record of the FIFO reader rework.

(55) Synthesis to detailed placement of the RTL with open ring words and
     the reworked reader (``6b27630``, before the reader's head deduction
     of ``32097c7``), every stage built anew, at 10 threads; flow of
     ``6b27630``. Before the placement's setup repair the worst path ran
     -426.5 ps into ``u_scanner.stored[2]_reg`` (packet control -359.4,
     rings -283.8 into a macro input); after it the worst end point is
     ``g_ring[6].u_ring.stage_mark[3]_reg`` at -3.1 ps, with 53.2% of the
     core in cells, taps and macros. Time from the start of synthesis;
     memory of the repair step. Record: ``runs/ring_pads.rst``.

(56) Clock tree stage on the placement of row 55, at 6 threads beside
     the placement of the final RTL, with the gate count of ``2633abf``
     (the stage had stopped at once on the old count of 28 gates, since
     each ring's open-word copy has its own gate). The tree: a top level of
     2 trunk buffers over 245 um, 8 branch buffers and 16 taps, 52 local
     trees, balanced in three rounds with 227 buffers; the SRAMs' launch
     registers arrive at about 505 ps on average on the stage's own global
     route. The egress flops
     arrive from 402.1 to 513.7 ps, a spread of 111.6 ps, so no point for
     ``clk_core_out`` lies within 30 ps of both the earliest and the latest
     (the clock-out buffer went +15.1 ps from their middle). The repair
     began at -268.4 ps (``u_egress1.band_data[236]_reg``, 2,398 end
     points) and stood at -84.3 ps after 1,010 iterations (ring staging
     registers) when this row was written, still running; hold not yet
     repaired.

(57) From the start of the stage to the time of writing, with its
     repair still running.

(58) Tree stage on the current placement of the same RTL, 6 threads, with
     the egress tap, gate feeds, leaf balance, the global route stage's
     M5 and M6 headroom and repair_design ahead of the repair
     (``clock_tree_repaired_rtl.rst``). Insertion 514.8 ps, egress flops
     379.4 to 423.1 ps, reset lead 30.3 ps; the clock-out step missed
     (+35.2 ps after the latest egress flop) on the generated clock's
     mixed-corner latency, changed after the run. Repair began at -221.9
     ps (1,412 end points) and met setup; the session was stopped in hold
     repair (7,595 end points, -221.1 ps on a scan_clk synchronizer).

(59) From the first session's start to the stop in hold repair, the
     balance session run once more on the same route after a fix.

(60) Synthesis to detailed placement of the RTL of ``3153b3a`` (the
     FIFO writer's pace test and the ring restart after a close or
     discard on top of row 55's RTL), every stage anew at 6 threads beside
     other runs; flow of ``3153b3a``. The placement's repair began at
     -324.0 ps (``u_scanner.q_hot[16]_reg``) and ended at +0.7 ps; after
     detailed placement the worst end point is ``u_parser.pb_valid_reg``
     at -4.1 ps, TNS -7.6 ps, and ``rx_clk``, where the FIFO writer's pace
     test adds logic, has +21.6 ps (``u_fifo.entry_work[84]_reg``). Time is
     the sum of the stage logs.

(61) Tree stage on the placement of row 60 with the flow of ``b967386``
     (row 58's tree stage with the clock-out step that reads the buffer's
     output), 12 threads, beside the CI run. Balance in three rounds with
     46 buffers, leaf balance in two rounds with 1,331 buffers (target
     474.0 ps). The 649 egress flops arrive within 24.8 ps (428.6 to
     453.4 ps) on the stage's own global route, but the clock-out step
     left ``clk_core_out`` 28.7 ps ahead of their middle, so 41.1 ps ahead
     of the latest, and did not move it. After repair_design (665
     buffers), the setup repair went from -203.8 ps (1,392 end points) to
     -15.7 ps at ``g_ring[3].u_ring.rt_mark[7]_reg``, one end point. The
     hold repair began on 8,053 end points at -317.4 ps on the
     ``scan_clk`` synchronizer ``u_snap_core.u_sync_request.u_stage1`` and
     stood at -278.8 ps (TNS -8.3 ns) after 2,580 iterations when the run
     was stopped at the end of the session, so there is no ``4_cts.odb``.
     Time from the start of the stage to the stop. WNS is the setup
     repair's last figure and hold the hold repair's.

(62) Tree stage on the placement of row 60 at 6 threads, with a flow
     that balanced the egress leg and moved the shift legs on the stage's
     own global route; that flow's branch was lost with its machine and
     its steps were written again later (the flow of ``92fa73e``). Tree
     9 minutes, balance 43 minutes: 46 group buffers, leaf balance 1,331
     buffers (target 474.0 ps), the 649 egress flops within 24.8 ps
     (428.6 to 453.4 ps) with ``clk_core_out`` +14.0 ps from their
     middle, the shift legs' mean arrivals rx 259.4 to 526.6 ps (11
     buffers) and apb 203.2 to 533.3 ps (14) against the core's 543.8.
     Repair 3 hours 18 minutes: repair_design 670 buffers, setup -200.2 to
     -2.5 ps (``g_ring[3].u_ring.rt_mark[7]_reg``), hold on 7,976 end
     points with 7,325 buffers in 11,330 s, long at -10.8 ps on
     ``u_fifo.g_wr_sync[2].u_sync.u_stage1/D``. The session then stopped
     on GRT-0116 (overflow) at the last incremental route, so there is no
     ``4_cts.odb``; the repair session now goes on past such an overflow
     and repairs hold with the kit's delay cells.

(63) Synthesis to detailed placement of the RTL of ``58207cf`` (the ring
     restart after a discard and the open-word copy reads on top of row
     60's RTL), every stage anew at 8 threads; flow of ``bd984d3``. The
     placement's repair began at -325.4 ps (``u_pktctl.spec_tail[3]_reg``)
     and ended at -40.8 ps on ``g_ring[2].u_ring.rt_mark[5]_reg/D`` with
     287 end points and TNS -3.4 ns; ``rx_clk`` had +85.8 ps and
     ``apb_pclk`` met. The worst path starts at the ring's registered read
     row (``read_row[0]``, 142.5 ps to QN), fans out to the 64 rows of the
     mark store through an INVx4 and BUFx24 chain (about 330 ps) and then
     crosses the 64-way select and two wire buffers. The tree stage ran on
     it in the same session and was lost with its machine; the ring's mark
     read was changed after this run (a one-hot read row).

(64) Synthesis to detailed placement of the RTL of ``c9073da`` (row 63's
     RTL with the ring's mark store read through a one-hot row register),
     every stage anew at 8 threads beside two simulation jobs; flow of
     ``c9073da`` (``mark_read.rst``). The placement's repair began at
     -439.5 ps and ended at -24.2 ps with 7 end points; the report after
     detailed placement gives -25.9 ps at ``u_scanner.q_bin[8]_reg`` and
     TNS -87.1 ps. ``rt_mark`` now has +16.3 ps and ``read_hot`` +78.7 ps,
     ``rx_clk`` +206.4 ps. Cells are those of the legalizer's count.

(65) Tree stage on the placement of row 64 with the flow of ``c9073da``,
     10 threads. Top level of 2 trunk buffers over 244 um, 11 branch
     buffers, 7 gate feeds, 16 taps and the egress tap; 25,096 registers
     and 36 clock gates. Balance in three rounds with 54 buffers, leaf
     balance in two rounds with 845 buffers (target 453.8 ps). Shift legs
     rx 263.1 to 504.1 ps (10 buffers) and apb 202.3 to 507.9 ps (13)
     against the core's 520.8 ps; 22 SRAM clock buffers moved to lead by
     about 60 ps. ``clk_core_out`` lies +14.7 ps after the earliest and
     5.2 ps before the latest of the 649 egress flops, within the 30 ps
     limit, on the stage's own global route. The repair session's
     repair_design added 599 buffers, and its setup repair took 749 end
     points to +0.008 ps in 39 minutes. The session then stopped with
     FLW-1083 before hold repair, because the check on the delay cells
     counted each corner's copy of a cell (8 of 4), so there is no
     ``4_cts.odb`` and hold was not repaired. Time from the placement's
     end to the stop.

(66) Spread of the 649 egress flops, which the clock-out step reads; the
     register spread of the whole tree was not measured.

(67) Synthesis to detailed placement of the RTL on ``main`` (that of
     ``39297cf``: row 64's RTL with the FIFO writer's middle-beat mark),
     every stage anew at 12 threads on a shared host (up to half of the
     processor time was taken by other guests), flow of ``3d6291d``.
     repair_design inserted 5,263 buffers on 2,044 nets in 66 minutes.
     The setup repair began at -361.7 ps at
     ``g_lane[1].u_lane.ln_data[5]_reg`` and ended at +0.31 ps; the
     report after detailed placement gives +0.4 ps at
     ``u_pktctl.cnt_core[95]_reg`` and no TNS, ``rx_clk`` +92.8 ps at the
     writer's ``u_fifo.entry_work[63]_reg``. Cells are the instances
     other than macros and taps in ``3_place.odb``.

(68) Tree stage on the placement of row 67, flow of ``3d6291d``, 12
     threads. Top level of 2 trunk buffers over 244 um, 11 branch
     buffers, 7 gate feeds, 16 taps and the egress tap; 25,104 registers
     and 36 clock gates. Balance in three rounds with 42 buffers, leaf
     balance in two rounds with 862 buffers (target 456.4 ps). Shift legs
     rx 260.4 to 573.2 ps (11 buffers) and apb 240.8 to 510.1 ps (11)
     against the core's 525.4 ps; 22 SRAM clock buffers moved to lead by
     about 60 ps. ``clk_core_out`` lies 27.7 ps after the earliest and
     8.4 ps after the latest of the 649 egress flops (415.7 to 434.9 ps),
     within the 30 ps limit, on the stage's own global route. The repair
     session's repair_design added 528 buffers on 315 nets; setup repair
     took 687 end points from -77.9 ps (``u_scanner.u_next_icg``) to
     +0.05 ps in 16 minutes; hold repair with the kit's delay cells freed
     ran 49 minutes on 5,377 end points and left 5,977 delay cells, with
     RSZ-0064 (not every end point within the 15 ps margin). After
     legalization the report gives setup -9.1 ps at SS
     (``g_ring[0].u_ring.u_mem.u_macro/wd_in[197]``, TNS -47.1 ps) and
     hold +11.6 ps at FF. Cells and delay cells are counted in
     ``4_cts.odb`` (instances other than macros and taps, and instances
     of HB1xp67 to HB4xp67). The picture ``layout_tree_39297cf.png``
     (cell density in 5 um bins, macros and pins, drawn from
     ``4_cts.odb`` by ``flow/picture.tcl``): the cells fill the core
     between the macros, and the corner beside the PLL and the edges
     beside the FIFO macros are sparse.

(69) Global route stage on the tree stage of row 68, 12 threads: pin
     access 11 minutes, global route 13 minutes with no overflow (33.4%
     of the resources used, 1,993,377 um of wire). Its repair_design
     added 241 buffers on 147 nets; setup repair took 256 end points from
     -127.4 ps (``g_ring[7].u_ring.u_mem.u_macro/addr_in[1]``) to +0.11 ps,
     and hold repair (without the delay cells, which are barred outside
     the tree stage's hold step) went from -23.7 ps
     (``u_clkrst.u_sync_core_up_rx.u_stage1/D``) to the 15 ps margin in
     45 minutes. Antenna check: no violation. A report on ``5_1_grt.odb``
     in a session of its own (``make orfs-run``, the stage's global route
     and its estimate) gives setup -14.6 ps at SS at the same macro pin
     (TNS -29.1 ps), ``rx_clk`` +10.4 ps at ``u_fifo.entry_work[45]_reg``,
     and hold +13.3 ps at FF. Hold cells are the instances named by the
     repair in ``5_1_grt.odb``, 5,976 of them delay cells. Detailed
     routing started at its end and had not finished when the session
     stopped.
