Core clock tree of release 1.1
==============================

Release 1.0 reached 507.0 ps of ``clk_core`` insertion at SS (limit 350)
with a tree of the builder's own, 11 levels deep, and 14,752 hold
buffers. Release 1.1 builds the core clock as a designed structure: a top
level by script from the test mux to 16 taps, and local trees by the
builder below each tap (the specification's section on the core clock
tree, and its clock budget). This record holds the trees built on the way
and the trial of the tree stage on the released placement.

Trees on the global placement
-----------------------------

The first trees were built on the global placement of the released
RTL (``3_3_place_gp.odb``, copied to a scratch build folder, 1 to 3
threads), with the tree stage's first session, and measured by ``make
clock-tree`` on placement estimates (clock wires at the M5 figures), two
of them also on a global route of their own. Figures are the late
arrival at SS from the PLL output, min/mean/max over every register and
SRAM clock pin, and the spread over the registers alone. None of these
trees was repaired, so none has hold buffers.

=== ============================================================ ================= ================= ============
run tree                                                         placement (ps)    global route (ps) register
                                                                                                     spread (ps)
=== ============================================================ ================= ================= ============
1   four buffered binary levels to 16 taps at median cuts of the 345.5/442.0/485.9 n/a               73.8
    registers; the builder's own clusters and root buffers;
    gates on the taps' root nets; the mux drives the trunk
2   k-means regions; buffers at levels 0 and 2 driving H nets;   277.7/383.3/446.3 291.2/415.2/521.1 121.9, 180.8
    builder root buffers taken out; leaf clusters of 30 within   (clock layers
    60 um; a buffer beside the mux                               M4 to M7)
3   2 with size-limited regions, compact pairing and a level-3   307.9/383.8/447.4 n/a               116.1
    buffer where the taps lie over 30 um from their node
4   2 with the builder's buffers BUFx8, BUFx12f and BUFx16f      277.7/375.9/444.9 n/a               119.9
5   3 with the gates on the branch net of their tap              314.4/382.3/450.5 n/a               96.8
6   5 with a buffer at every level                               346.5/407.1/470.6 n/a               96.8
7   5 with BUFx24 branch buffers                                 326.0/392.7/458.2 263.0/343.0/408.9 98.2, 111.1
                                                                                   (clock layers
                                                                                   M6 and M7, wide
                                                                                   wire credited);
                                                                                   302.3/377.8/445.8
                                                                                   at minimum-width
                                                                                   resistance
=== ============================================================ ================= ================= ============

What the paths showed, run by run:

* Run 1: the AO22x2 test mux drove the first 85 um of trunk itself and
  took 51 ps. The builder put a root buffer of its own beside every tap
  buffer, a stage with no wire to drive, and clustered about 8 sinks a
  leaf (198 leaves at tap 0), so each tap's tree was 3 to 4 levels deep.
  The taps' inputs arrived at 290 to 319 ps.
* Run 2: with a buffer beside the mux, the root buffers taken out and
  leaf clusters of 30, the mean fell by 59 ps. On its global route the
  top level's nets lay on M4 and M5 (``clknet_top_0_``: 226 um of M4
  guides and 137 of M5), the platform's clock range, and the tree came
  out 75 ps later than on placement estimates.
* Run 5: a gate on its tap's root net is one stage later than the free
  registers beside it (a gate, a builder level and a leaf against a
  builder level and a leaf). Hung on the branch net ahead of the tap
  buffer, it takes the tap buffer's place, which cut the register spread
  by 19 ps.
* Run 7: with the clock nets that drive no register on M6 and M7, the
  global route gave 112 ps less at the late end than run 2. Part of that
  was the estimate's credit for the wide rule (``wide_wire.rst``): at
  minimum-width resistance, as the extraction reads it, the same route
  gives 445.8 ps, 37 ps later. The global route took 950 s at 3 threads
  and had no overflow. It dropped the rule on one net:

  ::

     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_top_trunk_0

* The builder's clock net repair took a top-level branch for a long
  wire and stopped on the branch buffer's dont_touch
  (``[ERROR RSZ-3006] Failed to insert buffer before loads for net
  clknet_top_2_10``), so it is off.

The flow builds run 7's tree. The group means on its global route
(minimum-width resistance) ran from 301 ps (``g_ring[5]``'s staging gate)
to 396 ps (``g_lane[1]``'s gate); the lane gate's tree was the latest,
with an ICGx2 taking 43 ps into 20 fF and a level buffer 48 um from the
gate. The gates are now sized at one drive unit for every 5 fF, and the
balance step moves a gate that is later than the latest tap up the top
level.

The wide wire
-------------

Before the budget counted on the top level's 0.16 um rule, one segment of
each width was drawn on M6 and M7, estimated on a global route and
extracted as sign-off extracts (``wide_wire.rst``). The estimate gave the
wide wire a fifth of the minimum-width resistance, as drawn; the
extraction gave it none (11.88 ohm/um on M6 at either width). The budget
is therefore at minimum-width resistance, the extraction's reading is a
tool row in ``signoff/pending``, and the rule goes on at the end of the
tree stage (``flow/clock_rule.tcl``), so that the tree is balanced and
repaired on what the extraction will read. With the rule on and the clock
layers held to M6 and M7, the trial's first global route took 2,915 s and
dropped the rule on three nets:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_top_3_100
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_top_trunk_0
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_top_2_11
   Took 2915 seconds: global_route -congestion_iterations 30 ...

Without the rule in the tree stage and with the clock layers at M5 to M7,
the same global route took 264 s with no overflow. M6 and M7 alone
without the rule took 333 s on a copy of the same tree and gave the same
mean arrival (418.9 against 417.9 ps), so M5 costs the tree little. With
the rule put on that tree's 14 top-level nets, as the end of the tree
stage does, a global route at M5 to M7 took 502 s at 3 threads and
dropped the rule on no net, which is the route that the global route
stage will make.

Trial on the released placement
-------------------------------

The tree stage was run on the released placement (stage stamps of release
1.0 up to ``make place``, rebuilt in this build folder in 39 minutes at 12
threads) at 12 threads, by the flow of ``2a7114f`` for the balance
session and of ``d42fdc6`` for the repair session. The first session (top level, builder, gates,
SRAM points, legalization) took about 2 minutes. The figures below are
from ``make clock-tree`` at SS, late arrival from the PLL output.

===================================== ================= ============== ==============================
database                              insertion         register       notes
                                      min/mean/max (ps) spread (ps)
===================================== ================= ============== ==============================
first session, placement estimates    326.2/387.8/440.0 102.0          clock wires at the M5 figures
the tree's own global route, before   347.8/417.9/583.2 222.5          ``g_lane[1]``'s gate: 486.6 to
the balance                                                            583.2 ps
after the balance and the clock       377.9/455.7/502.1 97.5           73.6 ps without ``g_lane[1]``'s
points (first run of the session)                                      gate; SRAM leads 15.5 to 66.6
                                                                       ps; reset lead 66.9 ps
===================================== ================= ============== ==============================

The balance put 98 buffers ahead of 44 groups in three rounds, to a
target of 457.0 ps (the latest tap, tap 5). Its report
(``4_2_clock_balance.rpt``) gives every group before and after:

::

   group clkbuf_tap_10                              375 registers:  366.8 ->  476.0 ps (target 457.0)
   group clkbuf_tap_5                              1041 registers:  457.0 ->  456.9 ps (target 457.0)
   group u_egress0.g_entry\[3\].u_icg.u_cell        266 registers:  385.6 ->  474.2 ps (target 457.0)

The clock points that followed moved the groups off the balance again (tap
13 from 456 to 480 ps mean). The latest register's clock path shows why:

::

     1   25.3   18.4   51.8 1052.3 ^ clkbuf_top_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
     4   68.5   51.4   73.7 1126.1 ^ clkbuf_top_0_/Y (BUFx24_ASAP7_75t_SL)
     5   32.6   34.0   70.4 1196.5 ^ clkbuf_top_2_00/Y (BUFx24_ASAP7_75t_SL)
     7   39.3  115.9   71.6 1268.1 ^ clkbuf_balance_1_22_0/Y (BUFx4_ASAP7_75t_SL)
     4   16.5   24.8   30.8 1298.9 ^ clkbuf_tap_2/Y (BUFx16f_ASAP7_75t_SL)
     7   37.2   36.6   31.4 1330.3 ^ clkbuf_2_0_0_tap2_clk_core/Y (BUFx16f_ASAP7_75t_SL)
    27   28.9   27.7   38.3 1368.6 ^ clkbuf_leaf_32_tap2_clk_core/Y (BUFx16f_ASAP7_75t_SL)
                78.7   22.5 1391.1 ^ u_pktctl.cnt_core[135]_reg/CLK (SDFHx1_ASAP7_75t_L)

The SRAM step had hung FIFO clock points on a balance buffer, a BUFx4
that then drove 7 loads with a 116 ps slew. Three more faults came out of
this session and are fixed in the flow: the SRAM points landed about 20 ps
later than predicted (the prediction now counts the wire to the point),
the reset step compared the synchronizer's late arrival with the port
registers' mean arrival (it now takes both midway between early and late,
as sign-off does), and a gate moved up the top level to meet the target
(``g_lane[1]``) took its clock 150 ps ahead and missed enable setup by
237 ps at ENA in the repair that followed, so a late gate is now left as
it is.

Repair on the balanced tree
---------------------------

The repair session (``flow/clock_repair.tcl``, 12 threads) read the
balanced tree of the first run of the balance session with its global
route and repaired setup and hold at both corners with the flow's 15 ps
hold margin. It took 2,908 s in ``repair_timing`` and 52 minutes in all.

::

   [INFO RSZ-0094] Found 953 endpoints with setup violations.
   [INFO RSZ-0046] Found 7110 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Took 2908 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
   worst slack max -2.2
   worst slack min -95.7

The worst hold is ``u_snap_core.u_sync_request.u_stage1/D`` on
``scan_clk`` (a synchronizer's first stage, timed with ``test_mode``
free), and ``clk_core``'s worst is -2.0 ps at
``g_xbar[1].u_xbar.data[464]_reg/D``. ``make clock-tree`` on the repaired
database counts the hold buffers by the pin that each chain ends on:

================================================= ============= ====================
class                                             hold buffers  release 1.0, routed
================================================= ============= ====================
scan links (``SI``)                               5,013         not counted by class
SRAM inputs                                       1,512         not counted by class
crossings that meet only on ``scan_clk``          92            not counted by class
functional paths                                  5,934         not counted by class
all                                               12,551        14,752
================================================= ============= ====================

The tree's register spread of 97.5 ps is what the functional and scan
classes pay for; with the SRAM leads at 15.5 to 66.6 ps instead of 45 to
75, the SRAM inputs take 1,512. The aim of 5,000 is not met. Each class
needs the tree itself closer: the groups held to the balance through the
clock points, the lane gate's tree kept to one side of the ring macros,
and the SRAM points at their lead.

Second run of the balance
-------------------------

The balance session was run again with the fixes above, on a copy of the
same global route (6 threads, in a scratch build folder). It put 96
buffers ahead of the groups; the lane gate stayed late, as intended:

================================ ================= ============== ===========================
database                         insertion         register       notes
                                 min/mean/max (ps) spread (ps)
================================ ================= ============== ===========================
after the balance and the clock  339.9/457.1/536.5 111.4          SRAM leads -1.5 to 100.2
points (second run)                                               ps; reset lead 19.7 ps;
                                                                  clock-out -3.1 ps
================================ ================= ============== ===========================

Left late, the lane gate's registers set the spread; without them the
registers spread 56.5 ps (425.1 to 481.6 ps), against 73.6 ps in the
first run, so keeping the SRAM points off the balance buffers paid. The
SRAM points still land 20 to 40 ps off their predicted lead in both
directions, so the prediction without a trial estimate is not good
enough, and the reset step undershot its 35 ps lead.

Its repair session (6 threads, 63 minutes, 3,562 s in ``repair_timing``)
met hold at both corners, where the first run's had not:

::

   [INFO RSZ-0046] Found 6716 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9122 hold buffers.
   worst slack max -3.7
   worst slack min 1.5

``make clock-tree`` on that database counts 13,718 hold buffers: 5,047 on
scan links, 2,139 on SRAM inputs, 96 on crossings that meet only on
``scan_clk`` and 6,436 on functional paths, against 12,551 after the first
run (which left a hold miss of -95.7 ps). The late lane gate and the SRAM
leads cost the difference. Neither run comes near the aim of 5,000.

A second balance after the clock-out buffer and the SRAM points, to the
latest tap as it then stood, was tried on another copy (42 more buffers).
It made the tree later and no tighter: 339.8/477.8/536.5 ps, registers
without the lane gate from 448.8 to 521.1 ps (72.3 ps), so it is not in
the flow.

What was not run
----------------

No detailed route, extraction or sign-off of the new tree. The ECO round's
move onto the shared procedures, the kept top-level wires in its route and
the touch-up's, and the wire report after each route
(``flow/clock_wires.tcl``) have not run. The estimate and extraction at
the farthest register could not be compared, for want of a routed
database.

Bad inputs of the clock check
-----------------------------

``make check-cases`` on the repaired trial database, whose limits file
(``tests/cases/clock_tree_tight.tcl``) sets windows below the trial's
figures, fails as it must, on the two new items among others:

::

   FAIL sram_lead: 17 SRAM clock pins lead their launch registers' mean by 16.3 to 64.8 ps, mean 39.8 (window 74 to 75) ...
   FAIL reset_lead: u_clkrst.u_rst_core.u_stage2/CLK at 332.1 ps, 63.2 ps ahead of the mean of the egress flops (window 39 to 40)

Those lines are on placement estimates, the check's default, which is why
they differ from the global route figures above.
