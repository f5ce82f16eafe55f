KIENSA-RDE design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and worked concrete cases through it. A second
set of cases came from a later reading of the plan, and the specification
was then reviewed in the same way by a reader who had only the requirements
and the specification. Each fault is listed with its failing case, the fix
or the reason for none, and the test or run that covers it. Bench runs are
named by their plusargs (``test=NAME``).

Plan review
-----------

===== ======== =================================================== ============================================= ==============================
id    severity failing case                                        fix                                           covered by
===== ======== =================================================== ============================================= ==============================
R1    serious  UDP payload starts 2 modulo 4, so record headers    The parser delays the stream by two bytes,    ``test=formats``
               and marks sit 2 bytes off the dword grid            so records sit on the grid
R2    serious  Starts counted per beat give 82% of line rate at    16-dword window over a two-beat buffer, in    ``test=workload``,
               24-byte records                                     stream order                                  ``FIGURE line_rate_pct``
R3    serious  A ring takes 32 bytes per cycle, so long records    Window shares a cycle between rings; records  ``test=long``
               into one ring run below line rate                   over 64 bytes stay at 32 bytes per cycle,
                                                                   stated as a limit
R4    serious  Held beats and a second transport stage make FIFO   Reads credited by the scanner queue; one      core-pipeline latency bench
               read to occupancy 17 to 18 cycles                   transport stage; path defined from the last
                                                                   beat's read
R5    serious  Both ports on one ring: port 1 waits for port 0's   Ranges granted at acceptance, reads           ``test=latency``,
               whole request, or forever under backpressure        alternate word by word                        ``FIGURE egress_latency_cycles``
R6    serious  FIFO pointers reset on two clocks replay or lose    FIFO reset as one unit; core released after   ``test=resets``
               entries after a lock loss                           the writer's release returns
R7    serious  In test mode lock is unknown and holds the core in  Resets straight from ``rst_n`` with           scan shift and capture
               reset during capture                                ``test_mode`` at 1                            simulation
R8    serious  An APB read of a core counter before the PLL runs   APB-domain copies refreshed by request and    ``test=resets``
               never completes                                     acknowledge
R9    serious  A 20 um channel for four rings is at 113% density   Channels sized at 65% density, about 45 um    first placement, layout picture
R10   serious  Egress flops 438 um from the PLL exceed the 350 ps  Trunk on M7 and M6, SLVT clock cells by list, trial clock tree on the
               insertion cap in RVT                                LVT flops, 320 ps target                      placed database
R11   minor    Lane and read buses near the track count over the   Merge in the channels; one port mux per       global route overflow
               rings                                               channel
R12   minor    About 14,000 hold buffers on macro inputs missing   Counted in the budgets; SRAM clocks hung on   hold-buffer count of the first
               from the estimate                                   the register tree                             clock tree run
R13   minor    One source point per bump reads 3.3% drop           Pad footprints as sources                     ``signoff`` ir on the first
                                                                                                                 routed run
R14   minor    An overflow abort counted as a MAC error or twice   Abort bit in the FIFO entry; one count per    ``test=overflow``
                                                                   drop, by reason
R15   minor    A pad of 1 to 7 dwords is shorter than a record     Pad header with its own flag, no start mark   ``test=formats``
R16   minor    A request for 0 words hangs; 65 to 127 undefined    0 gives ``rsp_none``; above 64 counts as 64   ``test=egress``
R17   minor    A record length of 0 never leaves the beat          Chain ends at the first invalid header and    ``test=drops``
                                                                   the packet is dropped
===== ======== =================================================== ============================================= ==============================

Second plan review
------------------

===== ======== =================================================== ============================================= ==============================
id    severity failing case                                        outcome                                       covered by
===== ======== =================================================== ============================================= ==============================
S1    serious  With one head per ring, space granted to a stalled  Fixed. A free head trails the grant head and  ``test=egress``
               port is freed when the other port reads, and a new  stops at the oldest unread word of either
               packet overwrites it                                range; room is computed from it
S2    serious  The END flush writes the macro in a cycle reserved  Fixed. The reservation is gone: writes,       ``test=egress``
               for a read                                          flushes included, always take the macro port
                                                                   and a read waits for a free cycle
S3    serious  Reserved read slots stop the in-order scanner and   Fixed with S2. The scanner never waits for a  ``test=workload``
               overflow the FIFO while rings are drained           read
S4    serious  Records of 36 to 44 bytes over two rings advance    Held at ``LANES`` = 2 and measured there. The ``test=midsize``
               only 36 to 44 bytes per cycle at ``LANES`` = 2      size study chose ``LANES`` = 1, whose line
                                                                   rate starts at 48 bytes, so the sizes fall
                                                                   outside the promise as built
S5    serious  Two read credits cannot cover a 5-cycle loop at     Fixed with six credits and a six-entry        ``test=workload``, core-pipeline
               0.75 beat per cycle; more credits lengthen the      queue. The reader holds credits back while    latency bench
               14-cycle path                                       the scanner is slow (as P1)
S6    serious  A lock loss discards a response in progress and     Fixed. ``occ_valid`` falls at once with the   ``test=resets``
               committed records without telling the cluster       core reset; the specification states that a
                                                                   core reset cancels requests and empties the
                                                                   rings
===== ======== =================================================== ============================================= ==============================

Specification review
--------------------

===== ======== =================================================== ============================================= ==============================
id    severity failing case                                        outcome                                       covered by
===== ======== =================================================== ============================================= ==============================
P1    serious  A 1,074-byte frame with one 1 KB record: six        Fixed. The reader keeps credits in reserve    core-pipeline latency bench
               credits let the reader run ahead of an 8-dword      by the windows per beat of the last beats;
               scanner, and the last beat reaches occupancy at     14 cycles for this case, 12 for 16-byte
               stage 19 against 14                                 records
P2    serious  122-byte frames of three 24-byte records need 3     Open. A short last window and the END slot    ``test=midsize``
               scanner cycles against 2.67 of MAC time             are stated as a limit; folding END into the
                                                                   last window is the candidate fix
P3    serious  40-byte records on alternating rings are cut every  As S4; also holds at ``LANES`` = 3            ``test=midsize``
               window by the ninth-dword rule
P4    serious  24-byte records on two rings drained at once need   Stated as a limit of the single-port macros;  ``test=long``
               1.5 macro accesses per cycle per ring               line rate over two handlers holds for bursts
                                                                   that fit the rings
P5    serious  ENABLE cleared mid-packet resets the write pointer  Fixed in the specification: disable refuses   ``test=drops``
               under a live reader                                 only new packets at sop; pointers move only
                                                                   at a FIFO reset
P6    serious  IPv6 with two tags: the UDP length and the region   Fixed in the specification: the region end    ``test=formats``
               end lie in the same beat                            is formed in the stage that sees the length
P7    minor    A lock glitch below a flop's minimum pulse width    Stated as a requirement on the PLL's lock     none
               may reset one side of the FIFO only                 output
P8    minor    ``UDP_PORT`` written just after ENABLE falls,       Rule added: at least 1 us after ENABLE falls  none
               while beats are still parsed
P9    minor    Sparse ``rsp_ready`` low costs skid bubbles         Not changed; measured by the workload         ``test=workload``
P10   minor    A response word can be taken at the first edge of   Stated: the cluster ignores ``rsp_valid``     ``test=resets``
               a core reset                                        while ``occ_valid`` is low
P11   minor    Packets lost to a core reset get no count           Stated as an exception                        none
P12   minor    Stage numbers, payload offset and FIFO burst size   Corrected                                     none
               were misstated
===== ======== =================================================== ============================================= ==============================

First-pass review
-----------------

The first routed pass (flow of ``cb4d6ea``) and its records were read by a
reader who had not built them. No flow was run in that review. The rows
give the state after the sign-off run of the fourth pass
(``runs/fourth_pass.rst``).

===== ======== =================================================== ============================================= ==============================
id    severity failing case                                        fix                                           covered by
===== ======== =================================================== ============================================= ==============================
F1    serious  The tree is built without latency balancing, so     Crash traced to a tool fault on a root net    ``make clock-tree`` (spread),
               ``clk_core`` spreads 286 to 463 ps and needs 17,000 driven by a macro pin of clock use; the tree  runs table,
               hold buffers                                        is built balanced since. Open: routed spread  ``runs/clock_tree_balanced.rst``
                                                                   173 ps (161 over registers) against 40 on
                                                                   the fourth pass
F2    serious  Insertion 410 ps at SS against 350                  Trunk and taps tried and slower than the      ``make clock-tree``
                                                                   builder's own root. Open: fourth pass 397 ps
                                                                   on placement estimates, 526 ps on global
                                                                   route estimates, 537 ps routed and extracted
F3    serious  Nothing repaired after global or detailed route     Repair after global route, then ``make eco``: sign-off slack and electrical,
                                                                   extraction and reports in sessions of their   ``runs/third_pass.rst``
                                                                   own, repair on the extracted routed database
                                                                   with margins and a new route of the whole
                                                                   block; then a touch-up round on its
                                                                   extraction with a new route, and Vt swaps on
                                                                   the routed database (F22 to F24). Sixth pass:
                                                                   setup +16.5 ps at SS, slew and capacitance
                                                                   met. Closed
F4    serious  Seven checks could not read the final netlist       Fanout nets renamed (``flow/fanout.tcl``). On sign-off rtl, equiv, gatesim,
                                                                   the third pass every check reads the final    power, ir; ``make scan-shift``
                                                                   netlist, and ``make scan-shift`` passes on it
F5    serious  The double-width trunk is illegal on M5 to M7       Double spacing only, on the first five clock  sign-off drc and routing
                                                                   stages. Third pass: no router marker, and no
                                                                   judged DRC marker on the route stage's
                                                                   database
F6    serious  ``make signoff`` never ran from a clean checkout    The fifth pass built every stage from an      the release run
                                                                   empty build folder in a fresh clone and ran
                                                                   sign-off; the sixth pass rebuilt what changed
                                                                   after it in the same clone, and its ``make
                                                                   signoff`` passed every sign-off check
                                                                   (``runs/sixth_pass.rst``). Closed
F7    minor    Long records and one-record frames below line rate  Listed as limits                              bench figures ``line_rate_*``
F8    serious  Detailed route took 114 minutes and 29 GB, so a     Every stage restarts from its saved database; runs table (time, memory)
               pass and its sign-off run do not fit one session    third pass route 76 min and 26.3 GB, ECO 120
                                                                   min and 32.5 GB (it routes the block again),
                                                                   sign-off 47 min; times and memory in the
                                                                   runs table. Open: a whole pass with sign-off
                                                                   takes about six hours
F9    minor    Hold buffer count is a symptom of the tree          Count and spread recorded for every tree;     runs table
                                                                   scan chains ordered by leaf and SRAM clocks
                                                                   set ahead of their flops on the timed tree
F10   minor    The flow's outline comment derives from ``LANES`` = Derived from the frozen RTL's placement       ``runs/outline.rst``
               2 estimates
F11   serious  Port skew 64 ps against 48 ps on the core reset     The frozen RTL changed this path. The fifth   sign-off clocks
               synchronizer that drove ``eg*_req_ready``           pass failed sign-off clocks at 49.9 ps after
                                                                   the clock adjustments moved the synchronizer;
                                                                   the touch-up's buffer ahead of its clock pin
                                                                   gave 31.9 ps on the sixth pass (F21). Closed
F12   serious  Static IR drop never measured                       Measured on the third pass: VDD 11.2% and VSS sign-off ir, ``make vdda-
                                                                   5.7% against 3%, VDDA 0.2% against 2%. Grid   drop``, ``runs/grid.rst``
                                                                   trials on its routed database found a rail
                                                                   above the ring macros without vias and the
                                                                   spread of bump current over the top mesh; the
                                                                   grid now committed reads 1.69% on VDD, 1.60%
                                                                   on VSS and 0.197% on VDDA in the fourth
                                                                   pass's sign-off. Closed
F13   serious  Shift-mode removal of ``rst_n`` at the counter      The ECO adds the shift mode's hold check on   sign-off slack
               reset synchronizers and output hold of              ``rst_n`` to the reset synchronizers and
               ``clk_core_out`` miss by 20 to 27 ps; the flow      repairs it; ``clk_core_out`` carries
               repairs function mode only                          ``scan_clk`` itself in shift and has a
                                                                   written false path there. The fourth pass
                                                                   meets removal; the sixth pass meets every
                                                                   shift-mode hold, +12.7 ps at FF (F20).
                                                                   Closed
F14   serious  The ECO's route breaks six judged DRC rules on M2,  The ECO extracted the block and then wrote    sign-off routing, drc and lvs
               M3, M4 and V1 (42,816 V1 enclosure markers among    its database, and extraction drops the
               them) and leaves 27 M2 pieces of the database out   router's patch wires. Extraction now runs in
               of the GDS, so sign-off routing, drc and lvs fail;  sessions of its own; the second round's
               the route stage's database passed all three         database passes drc, lvs and routing
F15   serious  The ECO met +25 ps of setup on its estimates and    Estimates on the nets that repair edits are   ``runs/estimates.rst``,
               read -44.1 ps extracted (third pass)                scaled to extraction (resistance 1.10,        sign-off slack and electrical
                                                                   capacitance 1.07), from a study of the 99
                                                                   failing paths. Fourth pass: 35 failing setup
                                                                   endpoints against 99, worst -45.1 ps.
                                                                   Whatever a route of the whole block still
                                                                   moves is settled on the routed database (F22
                                                                   to F24). Closed
F16   serious  The tree's estimate puts clock wire on M5, but the  A global route layer range for clock nets     ``make clock-tree``, ``runs/clock_route.rst``, ``runs/fifth_pass.rst``
               route lays 60% of it on M2 and M3, so insertion and moved nothing, since the platform sets the
               spread read 402 and 112 ps before routing and 534   same range; withdrawn. A tree built on the
               and 176 ps extracted                                routed layer shares gained 10 ps. The tree is
                                                                   now adjusted on a first global route
                                                                   (``flow/clock_route.tcl``): repeaters on
                                                                   branches whose wire takes over 30 ps, buffers
                                                                   ahead of gates whose registers come over 10
                                                                   ps early. Fifth pass: 464.2 ps and 112.3 ps
                                                                   after the adjustments, 503.5 ps and 148.6 ps
                                                                   routed and extracted, since the stage's own
                                                                   global route lengthened three clock nets.
                                                                   Open
F17   minor    The ECO stopped in repair with RSZ-0074 on a net    The named net is held with dont_touch and the ``runs/fourth_pass.rst``
               whose kept global route misses one of its 9 pins    step runs again; held nets are listed and
                                                                   released after repair
F18   minor    Run as a hook inside the global route session, the  The adjustments run in a session of their own ``runs/clock_route.rst``
               clock adjustments left the estimator with stale     and write a database that the global route
               nets, and repair stopped on EST-0104 (fifth pass,   session reads
               17 minutes lost)
F19   serious  The core reset synchronizer's synchronous clear to  The synchronizer is moved to the nearby tree  sign-off slack and clocks, ``runs/fifth_pass.rst``
               port 1's head registers misses setup by 45 ps,      net that puts it closest to 30 ps ahead of
               launched 11 ps after the port registers' mean and   the mean, within the 48 ps port skew (13 ps
               captured 40 ps before it                            ahead on the fourth pass's tree). Fifth pass
                                                                   sign-off: the clear paths meet setup; one
                                                                   other endpoint misses by 2.3 ps (F22), and
                                                                   the port skew fails (F21)
F20   minor    The ECO met the shift-mode output hold of           The ECO's constraints lower the scan outputs' sign-off slack, shift mode
               scan_out[0] by 15 ps on its estimates, and it read  minimum output delay by 20 ps, so repair
               -4.1 ps extracted                                   leaves that much more delay. Fifth pass sign-
                                                                   off: +6.2 ps in shift mode at FF. Closed
F21   serious  Sign-off read the core reset synchronizer's clock   The touch-up round measures the lead on the   sign-off clocks,
               49.9 ps ahead of the registers' mean at SS, over    ECO's extraction as sign-off does and puts a  ``runs/sixth_pass.rst``
               the 48 ps port skew (fifth pass); the clock         buffer ahead of the clock pin when it is over
               adjustments had put it 13.1 ps ahead on their first 40 ps: BUFx2 SL, 29.9 ps ahead at SS before
               global route                                        the route. Sixth pass sign-off: 31.9 ps at
                                                                   SS, 25.7 at TT, 22.6 at FF. Closed
F22   serious  The ECO round's route of the whole block moves the  A touch-up round on the ECO's result and its  sign-off slack and electrical, ``runs/sixth_pass.rst``
               nets it repaired off their estimates: setup -2.3 ps own extraction (``make eco-touch``) repairs
               on one endpoint (+25.3 ps on estimates) and 2 slew  only what misses or comes near a limit, with
               pins at 325 ps against 320 (15% margin on           narrower slew margins and a 25 ps setup
               estimates)                                          margin, and routes the block again (F23);
                                                                   Vt swaps on its routed database settle the
                                                                   last path (F24). Sixth pass: sign-off slack
                                                                   and electrical pass. Closed
F23   serious  The touch-up's route of the changed nets around the The touch-up removes every signal wire and     ``runs/fifth_pass.rst``, ``runs/sixth_pass.rst``
               kept wires stopped at pin access (DRT-1231) and     routes the block from its guides, as the ECO
               ended with 49 markers that 55 iterations left       round does: no marker after 9 iterations on
               (shorts and spacing between new nets, kept nets and the sixth pass, 75 minutes and 35.3 GB.
               the rails)                                          Closed
F24   serious  After the touch-up's route, the reset               ``make eco-swap`` swaps cells on the worst    sign-off slack, ``runs/sixth_pass.rst``
               synchronizer's clear to ``u_egress0.band_data``     paths from L to SL on the routed database.
               read -1.9 ps (sixth pass): the buffer ahead of its  The footprint and pins stay, so the wires and
               clock pin costs the clear paths about 20 ps, repair the extraction stay exact: two buffers took
               met the 25 ps margin on estimates, and the route    the path to +16.5 ps. Closed
               moved the path back, so no margin on estimates
               settles the last picoseconds
===== ======== =================================================== ============================================= ==============================

Release 1.1 clock review
------------------------

The plan for the rebuilt core clock tree (the specification's section on
the core clock tree) was read with the requirements, the released clock
scripts and their records by a reader who had no part in it, and the
budget was computed again by hand from the kit's Liberty, ``setRC.tcl``
and the technology LEF. No flow was run in that review. Four more faults
came from a reading of release 1.0's records and of a clean ``make
signoff`` of it (T1 to T4), and seven from the seventh pass and its
sign-off (T5 to T11). The rows
give the state after the seventh pass's sign-off (``runs/seventh_pass.rst``).

===== ======== =================================================== ============================================= ==============================
id    severity failing case                                        fix                                           covered by
===== ======== =================================================== ============================================= ==============================
C1    serious  A gate on a middle net of a local tree needs a      Each gate hangs on the branch net that feeds  specification's clock budget,
               buffer behind it (an ICGx1 drives 46 fF at SS       its tap buffer, in that buffer's place on the ``4_2_clock_balance.rpt``,
               against 92 to 125 fF of clock pins), so every       gated path, and is sized by script (ICGx2 to  ``runs/clock_tree_1_1.rst``
               gated register reads about 372 ps derated           ICGx5). The enable path has 638 ps of slack
                                                                   in the budget. On the trial the gates' groups
                                                                   balanced with the taps but for the lane gate
                                                                   ``g_lane[1]``, whose tree spans the ring
                                                                   macros; moved up the top level it missed
                                                                   enable setup by 237 ps, so it stays. Open
C2    serious  Three times the minimum width is not in the width   Rule ``clock_top``: 0.16 um, spacing 0.072 um ``runs/wide_wire.rst``,
               table of M6 and M7, and neither the extraction      on M6 and M7. Measured on one segment: the    ``signoff/pending``
               rules nor ``setRC.tcl`` would credit a wide wire    global route estimate gives it a fifth of the (``wide_wire_extraction``)
                                                                   resistance, the sign-off extraction none. The
                                                                   budget is at minimum-width resistance, the
                                                                   flow's estimates are held there, and the
                                                                   extraction's reading is a tool row
C3    serious  Hold is repaired on placement estimates before the  The tree stage has its own global route; the  ``runs/clock_tree_1_1.rst``
               first global route, so the chain order, SRAM lead   taps and gates are balanced on it, then the
               and clock-out match are made on arrivals that move  reset lead, clock-out, SRAM points and scan
                                                                   order, then the repair, all on that route.
                                                                   The release 1.0 adjustments
                                                                   (``clock_route.tcl``) are dropped. Trial:
                                                                   12,551 hold buffers (5,013 scan, 1,512 SRAM,
                                                                   92 crossing, 5,934 functional), because the
                                                                   clock points moved the groups again; 13,718
                                                                   with hold met on the second run. Seventh
                                                                   pass: 11,759 after the tree stage (4,935 /
                                                                   1,534 / 49 / 5,241), hold left at -196.2 ps
                                                                   on a ``scan_clk`` synchronizer, which the
                                                                   global route stage met with 533 more. Open
C4    serious  SRAM clock pins inside the builder's trees lead by  SRAM pins stay off the builder's trees; a     ``make clock-tree`` (``sram_lead``)
               about 31 ps only, leaving about 4,000 more hold     clock point per ring pair and FIFO bank is
               buffers                                             moved to the net that gives it about 60 ps
                                                                   of lead over its launch registers. Trial:
                                                                   leads 15.5 to 66.6 ps, 1,512 hold buffers on
                                                                   SRAM inputs. Seventh pass: 19.4 to 98.7 ps on
                                                                   the global route stage's route; an ECO step
                                                                   that moves or delays the points on the
                                                                   extraction stopped the session in the
                                                                   estimator (signal 11) and is out. Open
C5    serious  The ECO round and the touch-up route every net      Nets of rule ``clock_top`` keep their wires   stage logs (FLW-1030, 1031),
               again, clock nets included, so the balanced top     in both routes; their wire length and via     ``runs/seventh_pass.rst``
               level is routed anew twice                          count are printed after each stage that
                                                                   routes (``flow/clock_wires.tcl``). Seventh
                                                                   pass: 14 nets, 1,882.547 um and 564 vias
                                                                   after the detailed route, the ECO round and
                                                                   the touch-up alike. Beside the kept wide
                                                                   wires the router broke the LEF spacing (T10)
C6    minor    A spread limit that exempts only the SRAM lead      The spread limit covers the registers less    ``make clock-tree``
               fails once the latest register is 8 ps past the     the core reset synchronizer, which has its    (``skew``, ``reset_lead``)
               mean, because the reset synchronizer leads by 30 ps own window of 30 to 40 ps, measured midway
                                                                   between early and late as sign-off does
C7    minor    The clock steps select nets by the builder's names, Tap root nets are named ``tap<N>_clk_core``,  the tree stage's run
               so tap roots named otherwise stop them              so the builder's nets below them end in
                                                                   ``_clk_core``; top-level cells are
                                                                   ``clkbuf_top_*`` and ``clkbuf_tap_*``
C8    minor    The straps take about 20% of M6 and M7, not 10%     Figure corrected. The trial's global routes   ``runs/clock_tree_1_1.rst``,
                                                                   with the lane buses over the rings have no    ``runs/seventh_pass.rst``
                                                                   overflow; with the wide rule on M6 and M7
                                                                   alone the router dropped the rule on three
                                                                   nets and took 49 minutes, so the clock nets
                                                                   take M5 to M7. The seventh pass's global
                                                                   route stage, with the hold buffers in, ended
                                                                   with five M6 edges one track over beside the
                                                                   ring macros (GRT-0116); with 15% adjustment
                                                                   on M5 and M6 in place of 25% it had none
C9    minor    The earliest sink of release 1.0 (354.5 ps) is an   Figure corrected (earliest register about     none needed
               SRAM clock pin that leads by design                 393 ps); the conclusion stands
C10   minor    The first-pass finding P5 asked for three times the Answered by C2's rule                         sign-off drc and routing, not
               width, which the width table does not allow                                                       yet run
T1    serious  A clean ``make signoff`` of release 1.0 takes 6 h   Tree with fewer hold buffers; after the ECO   ``runs/seventh_pass.rst``
               55 min at 12 threads, with the ECO round and the    round a fix round of threshold-voltage swaps
               touch-up each routing the whole block               that routes nothing, and the touch-up only
                                                                   when the fix round's verdict is not clean;
                                                                   views and the project's checks beside the
                                                                   sign-off run; stage times and peak memory
                                                                   recorded. Seventh pass: the ECO round left 5
                                                                   slew pins and -0.3 ps of hold; the touch-up
                                                                   took 68 minutes to clear them, the fix round
                                                                   on a copy 8 minutes (3 swaps, verdict clean),
                                                                   and that path went through sign-off with
                                                                   setup and hold met. A clean run of this flow
                                                                   still adds to about 6 h 30 min. Open
T2    minor    ``flow/eco.tcl`` keeps its own copies of the        Moved onto the shared procedures of           the seventh pass's ECO round
               procedures in ``flow/eco_round.tcl``                ``flow/eco_round.tcl``                        (``runs/seventh_pass.rst``)
T3    minor    Only the repair's figures are in the runs table,    Hold buffers (by class) and the spread go     runs table
               not the tree's                                      into the runs table for every tree, trials
                                                                   included
T4    serious  Insertion 507 ps at SS against 350 in release 1.0   The designed tree; where it misses, the best  ``signoff/pending``
                                                                   figure, the budget that names the limiting    (``clock_insertion_delay``),
                                                                   stages and every attempt stay listed. Seventh ``runs/seventh_pass.rst``
                                                                   pass: 435.1 ps extracted at SS (mean 401.2
                                                                   ps); the global route stage's estimate read
                                                                   453.3 ps, and at the latest register estimate
                                                                   and extraction agree within 14.9 ps (``make
                                                                   compare-arrivals``). Open
T5    serious  The estimator stops the session (signal 11 in       The SRAM step is out of the ECO round. It     ``runs/seventh_pass.rst``
               ``computeAverageCutResistance``) when one net with  went through once the whole block had been
               extracted parasitics is estimated in a session      estimated; the reset synchronizer's steps
               that has estimated no whole block, as the ECO       use the same call and would meet the fault
               round's SRAM clock step did                         on a lead outside 30 to 40 ps. Open
T6    minor    ``flow/eco_swap.tcl`` looks cells up by the names   Pins are looked up through the timer          ``flow/eco_lib.tcl``
               that reports print, which drop the escapes that the (``eco_db_iterm``), in the swaps and the fix
               database keeps in bracketed names, so no register   round alike. Found while writing the fix
               was ever a swap candidate                           round; the swaps have not yet met a path
                                                                   below their target since
T7    serious  The ECO round repairs hold with 15 ps of margin on  The repair sessions read a minimum input      ``runs/seventh_pass.rst``
               estimates, and its route of the whole block took    delay on ``rst_n`` 20 ps lower
               the shift-mode reset removal at the core counter    (``flow/sdc/kiensa_rde_eco_repair.sdc``),
               synchronizer to -0.25 ps                            which the reports and verdicts do not read;
                                                                   the fix round may swap the endpoint register
                                                                   to its SL twin, which cleared it on the
                                                                   seventh pass (+3.3 ps). The margin has not
                                                                   run in an ECO round yet
T8    serious  Sign-off reads 24 clock pins over 60 ps of slew at  The ECO round splits every clock net of 8 or  sign-off clocks,
               TT (75.5 ps) on three builder nets of the new tree: more loads with a sink over 50 ps on the      ``runs/seventh_pass.rst``
               a tap 7 leaf across rings 1 and 3, a tap 2 leaf and extraction, a copy of its driver taking the
               the tap 2 net of the core reset synchronizer        far half of the loads
                                                                   (``eco_split_clock_net``). Tried on a copy of
                                                                   the final database (six nets split); not yet
                                                                   in an ECO round. Open
T9    serious  ``scan_clk`` meets the three test muxes with no     The tree stage puts ``clkbuf_port_scan_clk``  sign-off electrical
               buffer (sign-off electrical, ``port_buffers``): the beside the port to drive the three muxes;
               tree builder no longer builds a tree on it          tried on the released placement, not yet in a
                                                                   tree stage. Open
T10   serious  Sign-off reads 92 signal wires 0.032 um from the    For the ECO rounds' routes, obstructions      sign-off routing,
               kept 0.16 um ``clock_top`` wires on M6, where the   0.032 um wide 0.072 um off each wide segment  ``runs/seventh_pass.rst``
               tech LEF asks 0.072 um; the router keeps that       (``eco_wide_keepouts``), removed before the
               spacing when it routes every net at once, but not   database is written; 274 beside 81 segments
               beside wires that it keeps                          on the final database. Not yet routed with.
                                                                   Open
T11   minor    ``make clock-tree`` reads the core reset            Found on the seventh pass. The two references ``make clock-tree``
               synchronizer 20.1 ps ahead of the egress flops'     differ by about 10 ps on this tree; the steps (``reset_lead``)
               mean (window 30 to 40), where the tree stage and    and the check are to use one. Open
               the ECO steps aim at 30 to 40 ps ahead of the port
               registers' mean that sign-off's port skew uses
               (30.1 ps on the same database)
===== ======== =================================================== ============================================= ==============================

Line-rate and latency review
----------------------------

Simulation of the released RTL with longer runs, and a reading of the
clock-out check. None of the fixes below is laid out yet
(``runs/line_rate_repair.rst``).

===== ======== =================================================== ============================================= ==============================
id    severity failing case                                        outcome                                       covered by
===== ======== =================================================== ============================================= ==============================
L1    serious  Six read credits do not cover the read-to-pop loop, Fixed. A returned credit counts in the cycle  ``test=midsize``, goals
               so 52 to 56-byte records lose 4% to 8% of frames    it arrives (RTL of ``982ed2e``)               line_rate_52b to 64b
L2    serious  The first window stops at the ring cap and END      Fixed. END shares the last window's slot when goals line_rate_4x48b, 8x48b
               takes a cycle of its own: 6 cycles per 5.33 at 4 x  no ring crosses a word there (``fc5dab8``); 3
               48 B                                                x 48 B fell to 91.2%, back to 100% with the
                                                                   reader's window counts (``c510510``)
L3    serious  A full FIFO cuts packets mid-way, which still cost  Fixed. The writer takes a packet at its sop   goals line_rate_4x48b, 8x48b
               entries and scanner cycles                          only if its frame fits
L4    serious  Pads at every commit need more ring reads than two  Fixed. A committed partial word stays open    ``test=egress`` pad and
               ports give for one short record a ring              until a grant takes it (``bd9b27b``), so 8 x  open-word tests
                                                                   48 B at ``LANES`` 1 and 8 x 16 B at 3 lose no
                                                                   frame. The new ring layout and grant rule
                                                                   have their own rows below
L5    serious  16-byte records behind 48-byte ones read 28 cycles  Open. Only a last beat's read is held, on an  latency bench ``mixed``,
               against 14; P1's fix held only for its cases        estimate of the scan work ahead with middle   ``random``, ``perframe``,
                                                                   beats without a header at two windows         ``random@37``,
                                                                   (``39297cf``); over seeds 9 to 408 of the     ``perframe@225``,
                                                                   random mixes 15 packets at ``LANES`` = 1 and  ``--lanes 1,3``
                                                                   50 at 3 still read 15 or 16 cycles
L6    minor    The clock-out check judged the mean of the egress   Fixed. Earliest and latest judged; the step   ``make clock-tree``
               flops; the latest lay 30.3 ps after the pin         aims at their middle
L7    serious  Line-rate phases of 32 frames could not show a 5%   Fixed. 4,000 beats after the FIFO's first     ``test=midsize``
               deficit                                             fill
L8    minor    The listed throughput figures came from short runs  Fixed. Sustained figures with records per     ``signoff/pending``
               that included the first fill                        frame and run length
L9    minor    The reset synchronizer cell model acted on edges,   Fixed. Levels; power-on from a random start   ``test=*`` power-on case
               so a set held from power-up never acted             in the testbench
===== ======== =================================================== ============================================= ==============================

Open-word and admission review
------------------------------

The open ring words of L4 change the ring layout and the grant rule, and
the whole-frame admission of L3 changes what the FIFO takes. Cases built
against these rules and run on the RTL of ``55b8b71`` gave the rows below.

===== ======== =================================================== ============================================= ==============================
id    severity failing case                                        outcome                                       covered by
===== ======== =================================================== ============================================= ==============================
A1    serious  The writer counts no read while a frame arrives, so Fixed. A pace test also takes an IP frame     ``test=overflow`` burst case,
               an idle engine refuses the fourth of five back-to-  whose beats fit after the reads of the last   ``LANES`` 1 and 3
               back frames of two 1 KB records, which the RTL      32 cycles (``ce76944``), so all five are
               before L3 kept                                      kept. A frame taken on pace is cut if the
                                                                   core slows during it
A2    serious  A grant that closes an open word at dword p leaves  Fixed. A close or discard restarts the ring   ``test=egress`` 2 KB packets
               the next packet behind a leading pad of p dwords,   at dword 0 once no slot rotated by the old    after a close at dwords 0 to 7,
               so 2 KB of records for an empty ring span 65 words  fill can reach it (``ace3692``), so both      ``LANES`` 1 and 3
               and are dropped as ring full on every try           packets are taken with occupancy 64
A3    serious  Right behind a short packet for the same ring, a    Fixed. A discard restarts every ring that it  ``test=egress`` four 2 KB
               discard's restart was lost when the next packet's   reached in the cycle of the slot behind its   packets behind a MAC error and
               first window followed its END, so four 2 KB packets END (``39a1266``), and reads of the copied    behind a commit, fills 1 to 7,
               for an empty ring were all dropped as ring full     open word are served from the copy beside a   ``LANES`` 1 and 3
                                                                   write (``4b3858b``)
===== ======== =================================================== ============================================= ==============================
