Fifth pass: make signoff from a clean checkout
==============================================

The fifth pass rebuilds the design from committed files in a fresh clone
whose build folder began empty, at 12 threads throughout, with the clock
adjustments of ``clock_route.rst`` after the tree and the ECO's stricter
scan output hold. Its verdict is to be the one the README quotes.

How it ran
----------

* ``make cts NUM_CORES=12`` at ``1049f6f``: synthesis to the tree, in 1
  hour 43 minutes (peak 3.6 GB).
* ``make signoff NUM_CORES=12`` at ``0dac169``: the global route stage,
  with the adjustments as a hook inside its session, stopped at the start
  of repair on EST-0104 (``clock_route.rst``, As a hook).
* ``make signoff NUM_CORES=12`` at ``58e32a5``, with the adjustments in a
  session of their own. The stages up to the tree have the same input
  hashes at all three commits, so make took them as built.

Stage times and peak memory:

========== ========= ========
stage      time      memory
========== ========= ========
synth      3 min     0.98 GB
floorplan  1 min     1.7 GB
gpl        4 min     2.9 GB
place      31 min    2.1 GB
cts        64 min    3.6 GB
grt        48 min    6.0 GB
========== ========= ========

The global route stage is 8 minutes of clock adjustments and 40 of the
stage's own session; its memory is that of the stopped first attempt,
which had reached repair.

Clock adjustments and global route
----------------------------------

The adjustment session took 8 minutes and did on this tree exactly what
the trial did on the fourth pass's: 6 repeaters on 12 long branches, 33
buffers ahead of 18 of the 28 clock gates, and the reset synchronizer from
430.3 to 390.8 ps against a port mean of 403.9 ps. The stage's own session
then took 40 minutes: no overflow (M2 39.3%, M3 41.3%, M7 9.0% used), 615
buffers for 365 slew and 3 capacitance misses, 206 setup endpoints
repaired, and 498 hold buffers for 539 hold endpoints, where the fourth
pass's stage had worked 40 minutes on hold alone. On its estimates setup
ends at +0.2 ps and hold at +5.9 ps.

``make clock-tree CLOCK_GLOBAL_ROUTE=1`` on both databases:

================================= ============== ============== ==============
``clk_core`` at SS, GR estimates  adjusted tree  after the      fourth pass,
                                  (5_0)          stage (5_1)    same stage
================================= ============== ============== ==============
insertion max / mean (ps)         464.2 / 432.8  503.2 / 439.7  526.2 / 441.3
spread over all sinks (ps)        112.3          152.1          162.5
spread over registers (ps)        73.4           117.9          144.8
``clk_core_out`` from egress mean +5.5 ps        -3.9 ps        n/a
hold buffers                      12,919         13,730         16,261
================================= ============== ============== ==============

The stage gave back 39 ps of the late end. Its global route is made from
scratch, and it routed three clock nets longer than the first global route
had: ``clknet_1_1_0_clk_core`` (guides 221.7 to 269.0 um), which feeds the
gates of rings 6 and 7, whose registers came 45 ps later;
``clknet_2_2_0_clk_core_regs`` (112.9 to 143.6 um) and the repeater net
below it (69.5 to 118.6 um), which feed the free-running registers north of
the ring block, now the late end. The adjustments hold only as long as the
clock routes they were measured on.

A trial on the stage's database ran the long-branch check again on its
route (a copy of that section of ``flow/clock_route.tcl``, 4 threads, 3
minutes): one repeater on ``clknet_1_1_0_clk_core`` took the late end to
490.1 ps, the spread to 139.0 ps and the register spread to 104.8 ps. The
rest is wire under 30 ps a load that is still longer than it was. Clock
routes that the stage's route keeps (routing the clock nets first and
holding their guides) are the next change; nothing of that is in this pass.

Detailed route and ECO
----------------------

Detailed route took 48 minutes (29.9 GB) and ended with no marker. The ECO
took 72 minutes (34.9 GB), of which the route of the whole block was about
50, and ended with no marker. Repair met +25.3 ps of setup and +15.0 ps of
hold on its estimates, with 419 hold buffers; two nets were held out of
repair for RSZ-0074 (``_080384_`` and ``fanout__014819__0_2_out``).
Its reports, on extracted parasitics with the flow's constraints and the
ECO's additions (``5_4_eco_before.rpt``, ``5_4_eco_after.rpt``):

============================ ============== ============== =================
                             before the ECO after the ECO  fourth pass after
============================ ============== ============== =================
SS setup WNS / TNS           -74.8 / -5.37  -2.3 / -0.002  -45.1 / -0.93
SS setup endpoints failing   217            1              35
FF hold WNS                  -43.0          -13.7 (1)      -3.8
SS slew pins over 320 ps     3,487          2 (325 ps)     0
============================ ============== ============== =================

(1) ``scan_out[0]`` against the ECO's 20 ps stricter minimum output delay,
so +6.3 ps against the shift mode's own; every other endpoint meets hold.

The worst setup path before the ECO now runs into ring 3's SRAM address
(-74.8 ps), not from the reset synchronizer; after it, one endpoint is left,
``g_ring[2].u_ring.fill[2]_reg`` (-2.3 ps), on a chain of XNOR gates. The two
slew pins (``_166604_/A2``, ``_188675_/A2``) are 5 ps over the limit. These
are the flow's figures; sign-off has not run on this database yet.

Final stage and the tree as routed
----------------------------------

``make final`` took 8 minutes. ``make clock-tree`` on its database with its
SPEF, against the fourth pass's final database:

================================= ============== ==============
``clk_core`` at SS, extracted     fourth pass    fifth pass
================================= ============== ==============
insertion max / mean (ps)         536.5 / 435.8  503.5 / 438.1
spread over all sinks (ps)        172.7          148.6
spread over registers (ps)        161.0          119.0
``clk_core_out`` from egress mean +21.3 ps       -1.3 ps
hold buffers                      17,165         14,605
cells                             138,444        135,850
================================= ============== ==============

The routed tree follows its global route estimate within 1 ps at the late
end (503.2 ps there). Both clock figures still miss their limits.

Sign-off
--------

The hand-off views were built from the final database and committed
(``8f561f4``). ``make signoff NUM_CORES=12`` then ran in the same clone on
the saved stages (commit ``e364225``, whose changes after ``8f561f4`` are
documents only). The first attempt of the session died after the crossings
check, when the pipe of the command that had started it closed. The
second was stopped at once, since its lock check found no locked limits
beside the clone and passed as not applicable; with them in reach, the
third compared them (lock passed) and ran to the end. Sign-off took 44 minutes, the whole target about an hour.

Its verdict::

    SIGNOFF FAIL kiensa_rde (not signed off): 26 passed; failed: clocks,
    electrical; open: slack, record; not applicable: frozen, antenna,
    levels, faults

    fail slew/func/SS: 2 pins over; worst _166604_/A2 0.325 ns (at most
    0.32), _188675_/A2 0.325 ns (at most 0.32)
    fail setup/func/SS: -0.002324 ns (at least 0),
    g_xbar[1].u_xbar.ring[2]_reg/QN to g_ring[2].u_ring.fill[2]_reg/D;
    1 of 49156 endpoints miss, by 0.002324 ns in all
    fail port_skew/func/SS/clk_core: 0.049916 ns (at most 0.048),
    u_clkrst.u_rst_core.u_stage2/CLK at 0.3613, mean 0.4112; 1 of 649
    port registers over

Sign-off's setup and slew figures equal the ECO's own report to the
0.01 ps. Hold met in both modes (function +7.3 ps, shift +6.2 ps at FF).
DRC, LVS, routing, IR (VDD 1.69%), grid, macros and the rest passed.

The port skew miss is new. The clock adjustments put the core reset
synchronizer 13.1 ps ahead of the registers' mean on their global route
(they aimed at 30); the stage's own global route and the detailed route
left it 49.9 ps ahead, 1.9 ps over the 48 ps limit (review F21).

Of the project's checks, ``make clock-tree`` failed on insertion (503.5 ps,
limit 350) and spread (148.6 ps, limit 40), as expected; ``vdda-drop``,
``slvt``, ``latency``, ``xcheck``, ``scan-shift``, ``check-floorplan`` and
the hand-off checks passed.

The net with the two slew pins is driven by the QN of
``g_ring[3].u_ring.rt_data[5]_reg`` (SDFHx1) into two OAI22 gates and the
next flop's scan input. The ECO repaired it on estimates with 15% of
margin; routed with the whole block again, it came out 20% slower.

All three misses are left by the whole-block route of the ECO round, so
they are repaired by a second round on the ECO's result, which routes only
what it changes (``flow/eco_touch.tcl``, review F22).

Touch-up round
--------------

``flow/eco_touch.tcl`` (``make eco-touch``, stamped between the ECO and
the final stage) reads the ECO's database with the ECO's own extraction
of it. It measures the reset synchronizer's lead on the mean clock
arrival of all registers as the port budgets and sign-off read it, and
puts a buffer ahead of its clock pin when the lead is over 40 ps; it
repairs slew and capacitance with 8% of margin and setup with 10 ps
(the ECO round: 15% and 25 ps), hold with 15 ps, and routes again only the
nets that it changed, around the wires of all others. Changed nets are
estimated from placement, with the ECO's scaling: the global routes read
back from the ECO's database miss pins on many nets, and a first trial
stopped on RSZ-0074 thirteen times in six minutes.

Trial and runs, all on the fifth pass's ECO database:

- A trial beside the sign-off run (4 threads) repaired 7 slew nets (10
  buffers), 1 setup endpoint (one Vt swap) and 143 hold endpoints at the
  15 ps margin (141 buffers), and was killed by the kernel for memory in
  its detailed route (30 GB beside the sign-off run's 10 GB).
- The reset step chose among four buffers by timing each:

  ================== ============ ============
  buffer             lead at SS   lead at FF
  ================== ============ ============
  none               49.9 ps      32.4 ps
  BUFx2 SL (taken)   29.9 ps      21.5 ps
  BUFx2 L            24.5 ps      19.5 ps
  BUFx3 L            25.9 ps      20.1 ps
  BUFx4 L            16.4 ps      14.1 ps
  ================== ============ ============

  The clear paths from the synchronizer then had 6.4 ps of setup at
  worst (21.0 before), which setup repair took up.
- The first run in the clean clone (12 threads) changed 160 cells and 315
  nets. Its route stopped once at pin access (DRT-1231 on a scan enable
  pin of an untouched flop, whose net was freed) and then ended with 49
  markers (26 M2 shorts, spacing to the rails, between new nets and kept
  ones) that 55 iterations did not move; the session stopped on them
  (FLW-0976). Each route took 12 to 25 minutes at 33 to 35 GB, since the router
  reads the whole block however few nets it routes.
- The route now frees the nets that the markers name and the signal nets
  of the cells within 0.5 um of them (809 nets on that report, clock nets
  only where a marker names them; the parser stops on a report with an
  added line), and routes again, five routes at most.
- The second run in the clean clone repeated the first exactly up to its
  second route (160 cells, 315 nets, DRT-1231 on the same pin, 49
  markers). Freeing 850 nets around those markers, the third route
  stopped at pin access on another untouched flop (6,618 and 438 markers
  after its first two iterations); the fourth ended with 438 markers
  (158 shorts, 144 end-of-line keep-outs, 75 spacing), which its
  iterations did not move, and freed 3,730 nets for the fifth. The markers
  grew with each round of freed nets: the router places the freed nets
  among the kept wires but does not clear conflicts with them, as on the
  third pass's route of changed nets (5,780 markers).
  The fifth route read 24,051 markers after its first iteration and was
  stopped, 114 minutes after the session began, so the touch-up's changes
  were never routed and have no extracted figure or sign-off run.
- Bad-input case of the reset step (``flow/trials/reset_lead_case.tcl``,
  2 threads): asked for a lead within 5 ps, it timed BUFx2 SL (29.9 ps)
  and BUFx4 L (16.4 ps) and stopped::

     [ERROR FLW-0993] No buffer in BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L brings
     u_clkrst.u_rst_core.u_stage2/CLK within 5.0 ps of the mean clk_core arrival.

Drop maps
---------

``make handoff-drop-maps`` drew the VDD and VDDA maps in
``handoff/pictures/`` from the sign-off run's ir check::

   drop_map: VDD worst 11.803 mV (1.686% of 0.7 V) at clkbuf_sram_23 (100.548, 138.51),
     349600 points
   drop_map: VDDA worst 1.375 mV (0.196% of 0.7 V) at u_clkrst.u_pll (15.104, 14.41), 1 points

Where the touch-up stands
-------------------------

Its repairs hold on estimates: the reset synchronizer 29.9 ps ahead of
the mean at SS, 7 slew nets buffered, the setup endpoint at +10.3 ps, hold
at the 15 ps margin. Its route of only the changed nets among kept wires
does not converge on this block. Two ways remain, each about an hour of
route: the touch-up routing the whole block again from its guides, as
the ECO round does, with the risk that its figures move off their
estimates as the ECO round's did (within 28 ps on the fifth pass); or the
reset step and the narrower margins folded into the ECO round itself.

A trial of the touch-up with every signal wire removed and the whole block
routed from its guides (12 threads, on a copy of the ECO's database, the
script a copy of ``flow/eco_touch.tcl`` with that one change) routed
clean: 70,602, 14,499, 12,217, 474, 53, 2, 2 and 0 markers, 65 minutes
for the session, 35.4 GB. Its extraction, with the ECO's report::

   slow setup WNS (ps)   -0.8   (one endpoint, g_ring[2].u_ring.fill[2]_reg/D)
   slow slew violators      0
   slow cap violators       0
   fast hold WNS (ps)    10.2   (against the ECO's stricter scan output delay)

The reset synchronizer's lead was not measured on it, and it has no
sign-off run.
