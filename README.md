# KIENSA-RDE

KIENSA-RDE is the receive-side record disaggregation engine of a 400G
graph-analytics SmartNIC. It takes 512-bit beats from the MAC, finds the
active-message records inside UDP batch packets, and appends each record to
one of eight per-handler rings that two 256-bit pull ports drain. The block
is hardened flat in ASAP7 with `clk_core` at 960 ps from its own PLL, nine
register-file macros for the ingress FIFO and eight SRAM macros for the
rings. `LANES` is 1.

Release 1.0 is signed off. It is tagged `v1.0` (commit `999ff4c`), and
its design and flow files are those of the sixth pass: a `make signoff` in
a fresh clone at `6b36490` passed every check of `signoff run` and wrote
`runs/signoff.csv`, and with the record committed `signoff run` and
`signoff run signoff/kiensa_rde.toml --release` at `03060e9` both ended in
SIGNOFF PASS (30 passed). Of the project's checks only `make clock-tree`
failed, on insertion (507.0 ps against 350) and spread (152.5 ps against
40). The planned size is about 105,000 cells at `LANES` = 1 (the first plan
said 50,000; see the specification).

The RTL on `main` (that of `39297cf`) mends five faults of release 1.0's RTL and
of its first mends, each held by a case of the testbench at `LANES` 1 and
3: ingress below line rate for records of 48 to 56 bytes (read credits
that count in the cycle they return, the END slot in the packet's last
window, packets taken or refused whole at the sop), ring pads that made
short records need more reads than both ports give (ring words that stay
open across commits), an empty ring that refused a 2 KB packet (a ring
starts again at dword 0 after a grant closes its open word), the burst
that the FIFO absorbs (the FIFO writer's pace test), and a 2 KB packet
right behind another packet for the same ring (every ring that a discard
reached restarts, and a read of the copied open word is served from the
copy). The rings also read their mark store through a one-hot row
register, for timing (`runs/mark_read.rst`). These mends are in the RTL
only. The last layout that finished is release 1.0's sixth pass
(`999ff4c`). The RTL of `39297cf` is being laid out with every stage
anew: detailed placement met setup (+0.4 ps at SS), and the tree stage,
whose hold repair used the kit's delay cells (5,977 of them), ended at
-9.1 ps of setup and +11.6 ps of hold. Its global route has no overflow
and ends at -14.6 ps of setup (TNS -29.1 ps) and +13.3 ps of hold
(runs table rows 67 to 69). Detailed route, ECO, extraction and
sign-off have not finished on it. A writer bit that marks middle beats with no header brings the latency
bench's first six cases and its random mixes from seed 1 within 14
cycles from FIFO read to occupancy, but not every input: over seeds 9 to
408 of the random mixes, 15 packets at `LANES` = 1 and 50 at 3 take 15
or 16 cycles (`runs/latency_bound.rst`).

Release 1.1 is in progress. It rebuilds the core clock as a designed tree
(the specification's section on the core clock tree): a top level by
script from the test mux beside the PLL to 16 taps, local trees by the
tree builder below each tap, the tree balanced on its own global route,
and only then the clock points and the repair. The RTL, floorplan,
grid and constraints are those of release 1.0. The seventh pass, the
first of this flow through sign-off, was built on the released placement
(`runs/seventh_pass.rst`; flow of `8ae1f3e` for the tree, `e6de242` for
the routes, `9fe51c2` for the ECO round and `797f8d5` from the touch-up
on). Its insertion is 435.1 ps extracted at SS against release 1.0's
507.0, but its sign-off failed three checks that the new tree brought:
24 clock pins over the 60 ps slew limit at TT, `scan_clk` reaching the
test muxes without a buffer, and 92 signal wires too near the kept wide
top-level wires after the ECO routes. The fixes (`5ea69f5`) are in the
flow but have not yet run in a pass. Nothing of release 1.1 is signed
off, and every figure in the table below is still release 1.0's, made by
the flow of `999ff4c`.

![routed layout](runs/layout_routed.png)

Final database of the sixth pass with all layers (`6_final.gds`, drawn by
`flow/handoff/picture_layout.py`): the PLL and its VDDA and VSSA patch in
the south-west corner, the M9 and M8 supply straps drawn hollow (dark
outlines, with the V8 vias as dark squares), the channel and ring-block
wiring on M7 (orange) over the rings in the south-east, and the lower
layers in lighter colours. The SRAM and register-file macros have no
layout of their own in the kit.

![clock tree of the sixth pass](runs/clock_tree_sixth_pass.png)

Clock trees of the sixth pass's final database (drawn by
`flow/handoff/picture_data.tcl` and `flow/handoff/picture_clock.py`):
`clk_core` in blue from the PLL's test mux at the die's centre, darker and
wider near the root, `rx_clk` in orange over the FIFO bank, `apb_pclk` in
green in the west. Tree cells are red, the ring and FIFO macros outlined.

## Targets and results

Each row names the run that gave its figure. "Sixth pass" is the frozen
RTL through `make signoff` in a fresh clone of commit `6b36490`, and its
`signoff run` in that make (`runs/sixth_pass.rst`). Every figure below is
from that run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| line rate, records of 48 / `LANES` bytes and more | 100% | release 1.0: 100% at 48 B over eight rings; its RTL keeps 92.0% to 96.3% at 52 to 64 B and 67.8% / 78.8% in frames of four / eight 48-byte records over 4,000 beats. RTL of `39297cf`: 100% of frames taken by the FIFO in every frame shape of the range that the bench runs (one to eight 48-byte records, eight 52, 56 and 64-byte records, full-size frames of 52 and 56 bytes, four 60 and 64-byte records), at `LANES` 1 and 3; over eight rings every frame also reaches the ports, while two rings drained at once still lose frames as ring full (a stated limit, 53.1% of record bytes delivered at 48 B) | `signoff` bench and `make bench-lanes LANES=3`, `line_rate_*_pct` |
| egress request to first word | 7 cycles | 7 | `signoff` bench, `egress_latency_cycles`, sixth pass |
| FIFO read to ring occupancy | 14 cycles | release 1.0's RTL: up to 28 (17 at `LANES` = 3) with 16-byte records behind 48-byte ones. RTL of `39297cf`: 10 to 12 at `LANES` = 1 and 10 to 13 at `LANES` = 3 on the bench's first five cases, 13 / 11 at the last beat of four 16-byte records (136 packets), and on the random mixes from seed 1, 0 of 651 packets over 14 (worst 14) and 0 of 736 with rings drawn per frame (worst 13) at each lane count; over seeds 9 to 408, 15 of 135,020 packets at 15 cycles at `LANES` = 1 and 50 at 15 or 16 at `LANES` = 3, not met (`random@37` and `perframe@225` fail); RTL only | `make latency` (`tests/latency/run.sh --lanes 1,3`) |
| core clock, function mode, SS setup and FF hold, extracted | 960 ps, hold met | setup +16.5 ps at SS (the core reset synchronizer's clear to `u_egress0.band_data[124]_reg`); hold +11.1 ps at FF | `signoff` slack, sixth pass |
| shift mode | met | met; hold +12.7 ps at FF | `signoff` slack, sixth pass |
| slew and capacitance | 320 ps, Liberty limits | met at every corner in both modes; worst slew 295.7 ps at SS, worst load 20.3 of 23.0 fF | `signoff` electrical, sixth pass |
| size | about 105,000 cells at `LANES` = 1 (first plan 50,000); ceiling 150,000 at synthesis | 121,435 at synthesis with mapper buffers, 103,716 counted by `signoff` size; 136,008 placed | `signoff` size, sixth pass |
| utilization | 50% at the start | 53.4% of the core after routing (cells, taps and macros) | `signoff` placement, sixth pass |
| insertion delay from the PLL at SS | 350 ps | 507.0 ps max, mean 439.2 ps | `make clock-tree`, sixth pass, extracted |
| spread of `clk_core` over registers and SRAM clock pins at SS | 40 ps | 152.5 ps (354.5 to 507.0 ps); registers alone 113.6 ps | `make clock-tree`, sixth pass, extracted |
| `clk_core_out` to each egress flop | 30 ps | -0.9 ps from the mean of 649 egress flops, the only figure that the check gave then; the earliest and latest flop were not recorded. The check now judges both: on the seventh pass the latest flop lies 30.3 ps after the pin, a miss | `make clock-tree`, sixth and seventh passes, extracted |
| port skew and clock slew | `signoff` clocks | pass: core reset synchronizer 31.9 ps ahead of the mean at SS (limit 48); clock slew 32.7 ps at TT (limit 60) | `signoff` clocks, sixth pass |
| SLVT share of cells | 25% | 4.61% of 136,008 cells | `make slvt`, sixth pass |
| static IR drop, VDD and VSS / VDDA | 3% / 2% | VDD 1.69% (11.8 mV), VSS 1.60% / VDDA 0.196% | `signoff` ir, `make vdda-drop`, sixth pass |
| DRC, routing and LVS | clean | pass: no router-check marker, no judged DRC marker, the GDS traced to every pin | `signoff` drc, routing and lvs, sixth pass |
| scan shift through all 16 chains | every chain | 23,167 scan flops in 16 chains shift and capture on the final netlist | `make scan-shift`, sixth pass |

## Status

Closed:

- Release 1.1 so far: the specification's clock budget by stages, the
  wide-wire check (`runs/wide_wire.rst`), the scripts of the top level
  and its taps (`flow/clock_top.tcl`, `flow/clock_local.tcl`), the balance
  on the tree's own global route (`flow/clock_balance.tcl`), and the
  trial's record with its tree picture (`runs/clock_tree_1_1.rst`,
  `runs/clock_tree_1_1_trial.png`); review rows C1 to C10 and T1 to T11.
- Release 1.1's seventh pass through sign-off (`runs/seventh_pass.rst`):
  global route without overflow once M5 and M6 keep 15% in hand, clean
  detailed route, an ECO round that took setup from -55.7 to +17.3 ps and
  3,205 slew violators to 5, and the top level's wires kept to the last
  digit through every route (1,882.5 um, 564 vias). Sign-off met setup
  and hold in both modes, DRC, LVS, IR and the bench; estimate and
  extraction agree within 14.9 ps at the latest register
  (`make compare-arrivals`). What the ECO round left (two slew nets,
  -0.25 ps of hold) a fix round of threshold-voltage swaps cleared in 8
  minutes without a route, where the touch-up took 68; the ECO stage now
  runs the fix round first and the touch-up only when the fix round's
  verdict is not clean, and the ECO round uses the shared procedures of
  `flow/eco_round.tcl`.
- Specification, interface notes, integration notes and review table
  (`doc/`).
- Full RTL of every unit with all 17 macros behind wrappers, the project's
  own models of both SRAM kinds and stand-in PLL views. The RTL was frozen
  for release 1.0 and has changed since only for the line-rate and latency
  repair.
- Self-checking testbench with a reference model. Mutants, coverage and
  the gate-level runs passed in the sixth pass's `signoff`; on the
  RTL of `39297cf` the bench, coverage and mutants pass (`signoff run
  --only lock,design,bench,coverage,mutants`: 28 of 30 mutants of the
  draw and 17 of 20 of the control caught), and the gate-level runs wait
  for its layout.
- Clock tree built with the tree builder's own balancing. Its crash was a
  tool fault on a root net driven by a macro pin of clock use, worked round
  in the flow (`runs/clock_tree_balanced.rst`).
- Every `signoff` check on the sixth pass: setup +16.5 ps at SS, hold
  +11.1 ps (function) and +12.7 ps (shift) at FF, slew and capacitance at
  every corner, port skew 31.9 ps against 48, IR, DRC, LVS, routing,
  crossings, equivalence and the rest (`runs/sixth_pass.rst`). The three
  misses of the fifth pass were left by the ECO round's route of the whole
  block. A touch-up round on its extraction delays the core reset
  synchronizer's clock by a buffer, repairs what misses or comes near a
  limit and routes the block again; threshold-voltage swaps on that routed
  database, which move no wire, then took the one path that the route had
  moved (-1.9 ps) to +16.5 ps.
- `make signoff` from a clean checkout, end to end: the fifth pass built
  every stage from an empty build folder, and the sixth pass rebuilt what
  changed after it.
- Record: `runs/signoff.csv`, written by the sixth pass's run; the runs
  at `03060e9` held the figures to it (record 50 of 50).
- Release 1.0: `signoff run --release` passed at `03060e9` on the sixth
  pass's build (`CHANGES.rst`).
- Static IR drop: VDD 1.69%, VSS 1.60%, VDDA 0.196% on the sixth pass,
  with the grid chosen by trials on the third pass (`runs/grid.rst`). The
  limits' macro powers are added to the macros' own Liberty power in the
  analysis (4 + 2.9 mW a ring macro, 1.5 + 5.0 mW a FIFO macro), where the
  requirements state 4 and 1.5 mW a macro; the figures pass with the
  larger powers.
- Netlist readability: every sign-off check reads the final netlist, and
  `make scan-shift` passes on it.
- Clock-domain crossings listed in the sign-off configuration, and the
  unread APB write-data bits allowed with their reason.
- Hand-off: `make handoff` writes and checks the LEF abstract, late and
  early Liberty per corner, netlists, SPEF, SDC, GDS, pin tables and
  pictures. The views and pictures in `handoff/` come from the sixth
  pass's final database, and its sign-off's rebuilt check held them equal
  to the views rebuilt from it (`runs/handoff.rst`, `runs/sixth_pass.rst`).
  The VDD and VDDA drop maps (`handoff/pictures/drop_vdd.png`,
  `drop_vdda.png`) are drawn by `make handoff-drop-maps` from the sixth
  pass's sign-off ir check.

Open (in `signoff/pending`, with the project's own keys):

- Insertion delay and spread of `clk_core`: 507.0 ps against 350 ps and
  152.5 ps against 40 ps on the sixth pass (release 1.0), with 14,752
  hold buffers; earlier attempts in `runs/clock_route.rst`,
  `runs/estimates.rst` and `runs/clock_tree_balanced.rst`. Release 1.1's
  designed tree is budgeted at 373.5 ps at its latest register on
  straight minimum-width wires, limited by the root's H net, the west
  level-2 net and the 253 um trunk; a trunk 127 um shorter would give
  330 ps, but that moves the PLL, which this release keeps where it is
  (the specification's clock budget). On the trial's own global route the
  tree read 583.2 ps before its balance and 502.1 ps after it, 80 to
  110 ps later than the budget, with a register spread of 97.5 ps, and
  its repair took 12,551 hold buffers (5,013 on scan links, 1,512 on SRAM
  inputs, 92 on crossings, 5,934 functional) and left hold at -95.7 ps on
  a synchronizer; a second run with the trial's fixes met hold with
  13,718 (5,047, 2,139, 96, 6,436; `runs/clock_tree_1_1.rst`). The aim of
  5,000 is not met.
- Release 1.1, not yet done: a pass with the fixes for the seventh pass's
  three sign-off failures (clock nets split for sink slew in the ECO
  round, a buffer on the `scan_clk` port in the tree stage, keep-outs
  beside the kept wide wires in the ECO routes; review rows T8 to T10),
  none of which has run in a pass; a `make signoff` of the current flow
  from a clean checkout; the release run. The seventh pass's stage times
  with the fix round in place of the touch-up add to about 6 h 30 min for
  a clean `make signoff` at 12 threads, over the six hours asked for; a
  route stage that stops after the router's first iteration, since the
  ECO round routes the block again, is on trial.
- Seventh pass, `make clock-tree` on the final database: insertion 435.1
  ps (mean 401.2), register spread 74.4 ps, SRAM leads 14.5 to 94.4 ps,
  14,392 hold buffers (6,643 on scan links, 1,534 on SRAM inputs, 69 on
  crossings, 6,146 functional), and the core reset synchronizer 20.1 ps
  ahead of the egress flops' mean (window 30 to 40), where the flow's
  steps aim at sign-off's port-register mean (30.1 ps; review row T11).
- SRAM clock leads: 14.5 to 94.4 ps on the seventh pass's final database
  against 45 to 75 ps. An ECO step that moves or delays the clock points on
  the extraction stopped the session in OpenROAD's estimator (signal 11 in
  `computeAverageCutResistance`, on a net with extracted parasitics in a
  session that has estimated no whole block) and is out of the flow; the
  reset synchronizer's ECO steps use the same call.
- The wide rule of the top level: the sign-off extraction gives a 0.16 um
  wire on M6 and M7 the resistance of a minimum-width one, where the flow's
  estimate gives it a fifth, as drawn (`runs/wide_wire.rst`; a `tool:`
  row in `signoff/pending`). The tree stage therefore works without the
  rule and puts it on at its end.
- The line-rate, pad, 2 KB packet, FIFO burst and restart mends are in the
  RTL only (`runs/line_rate_repair.rst`, `runs/reader_rework.rst`,
  `runs/ring_pads.rst`, `runs/fifo_pace.rst`, `runs/ring_restart.rst`,
  `runs/ring_restart_discard.rst`). On the RTL of `39297cf` every run of
  the testbench passes at `LANES` 1 and 3 (`signoff run --only
  lock,design,bench,coverage,mutants` and `make bench-lanes LANES=3`),
  with each mend's case: frames of eight records, one for each ring, lose
  none; every line-rate frame shape of the range is kept; five
  back-to-back frames of two 1 KB records are kept whole; a ring emptied
  behind an open word takes two 2 KB packets at each dword position; four
  2 KB packets right behind a short packet for the same ring are taken,
  after a MAC error and after a commit, at each fill 1 to 7. The
  four-state check passes. Its layout (runs table rows 67 to 69):
  detailed placement meets setup (+0.4 ps, no TNS); the tree stage puts
  `clk_core_out` 27.7 ps after the earliest and 8.4 ps after the latest
  egress flop on its own global route, repairs hold with 5,977 of the
  kit's delay cells, and ends at -9.1 ps of setup (TNS -47.1 ps) and
  +11.6 ps of hold; the global route has no overflow and ends at -14.6
  ps of setup and +13.3 ps of hold. Detailed route, ECO, extraction, the
  gate-level runs, the crossings of the new flag copies and `make
  signoff` have not finished on this RTL.
- Throughput below line rate for records over 64 bytes and for two rings
  drained at line rate. In sustained runs over two rings on the RTL of
  `58207cf`, at least 37.5% of frames of 1 KB records, 60.7% of frames of
  eleven 128-byte records and 82.6% of frames of two reach the egress
  ports at `LANES` 1 and 3, the rest dropped by overflow or as ring full.
  These are the lowest over a sweep of `rx_clk`'s phase against
  `clk_core` and of the first frame's start (`tests/bench/alignment.sh`
  at `2d81cf1`, run record of the long-record alignment sweep). The
  pending list gives the ranges and the bench figures that count overflow
  alone.
- FIFO read to occupancy over 14 cycles on some inputs (a row in
  `signoff/pending`): the reader's hold rests on estimates of the scan
  work ahead, which are not a bound on each beat's windows. Over seeds 9
  to 408 of the latency bench's random mixes, 7 of 64,756 packets and 8
  of 70,264 with rings drawn per frame take 15 cycles at `LANES` = 1, and
  20 and 30 take 15 or 16 at `LANES` = 3. The bench's cases `random@37`
  and `perframe@225` hold such packets and fail (`make latency`;
  `runs/latency_bound.rst`, section Other seeds).
- Known weaknesses: on
  `39297cf` a control mutant of the reader's next-eop lookup also
  survives (17 of 20 caught); on `c9073da` four mutants survive, two of the draw (a
  header test bit that lowers the reader's estimate of the work ahead by
  a window, and a scanner head field that removes the reader's pace
  floor) and two of the control (egress `accept` stuck at 1 on held
  request fields, which changes no output, and an inverted window flag
  that holds a last beat a cycle longer); the bench takes an overflow as
  able to cut any IP packet, since it cannot tell a packet taken by the
  FIFO writer's pace test, so a wrong cut of a packet of 56 beats or less
  is caught only in the phases that fail on any overflow; around a close
  or a discard the bench's model accepts either start position for
  packets already on their way (a packet that began before the grant, or
  within 300 ns of the discarded packet's end); the counter snapshot's
  acknowledge and about 6,000 wide data flops have no reset; the four-state
  check runs the Yosys elaboration of the RTL because Icarus 13 cannot parse
  its packed-array member selects; the latency bench probes internal names;
  the PLL model drops lock only when its enable falls;
  `apb_pwdata[31:16]` and `apb_pstrb[3:2]` reach no register; the ECO
  round, and the touch-up when it runs, route the whole block again
  (50 to 75 minutes and 35 GB each), since routing only the changed nets
  failed three times, and their results move off their estimates, which
  the fix round and the Vt swaps settle only where a cell with a twin of
  the other flavour lies on the path or drives the net; the
  ECO holds a net whose kept global route misses a pin (RSZ-0074) out of
  repair, so such a net keeps its violations; the estimate scaling comes
  from 99 paths of the third pass only; the touch-up's
  extraction reuses the ECO's report, whose column beside it is the figure
  before the ECO round; with IPv4 options the UDP length and a zero
  checksum can fall in dwords 13 to 15 of a packet's first beat and pass
  the FIFO writer's header test, so the writer's window count for that
  beat takes a record start that is not there (found by reading the RTL,
  not measured; it changes the reader's estimate only, never the data). In the release 1.1 tree stage: the clock points
  moved the balanced groups again by up to 23 ps, the lane gate
  `g_lane[1]` drives registers on both sides of the ring macros R0 and R2
  and its own tree spreads 98 ps, each clock step's trial takes an
  estimate of the whole block (about 30 s), the tree reads 86 ps later at
  its latest register on its own global route than on the global route
  stage's (the top level's guides 68% against 91% on M5 to M7), so it is
  balanced on a route it does not keep, and its repair left hold at
  -196.2 ps on a `scan_clk` synchronizer for the global route stage to
  meet.

## RTL freeze

The RTL is frozen as of commit `5014e7e` (files under `rtl/`). From here an
RTL change needs a reason from a report, a review or a failing test, given
in its commit message. At 50% utilization the frozen RTL's placed cells,
taps and macros (34,103 um2) give the floorplan's own outline: core
371.52 x 183.6 um (68,211 um2), die 375.84 x 187.92 um (70,628 um2). The
derivation is in `runs/outline.rst`.

## Building

The project needs the installed tools: Yosys with slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog,
KLayout with its Python module, ImageMagick and the `signoff` command,
which is the project's sign-off. `build/` may be a link to a cache folder.
Each stage is stamped with a hash of its inputs, so a stage is run again
when the content of its inputs changes. The third pass ran every stage at
`NUM_CORES=8`, the fourth its tree and global route at 8 and its detailed
route and ECO at 12, and the fifth every stage at 12. The fifth pass's
tree came out as the fourth's, built at 8, with the same figures; other
stages are not known to repeat across thread counts.

| command | what it does |
| --- | --- |
| `make synth` | synthesis (`make synth LANES=2` for another size) |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching, repair and detailed placement with setup repair |
| `make cts` | the core clock's top level by script and the local trees by the tree builder (`4_1_cts.odb`); then, in a session of its own, a global route of the tree, the balance of its taps and gates, the core reset synchronizer's lead, the clock-out buffer, the SRAM clock points and the scan chain order on that route (`4_2_cts_tree.odb`); and in a third, setup repair and then hold repair with the kit's delay cells on that tree and route, after which the top level takes its wide rule (`4_cts.odb`) |
| `make grt`, `make route` | global route with repair; detailed route and fill |
| `make eco` | the ECO round on the routed database, in three sessions: extraction and a report; repair of slew, capacitance, setup and hold at both corners, legalization of the changed cells and a new route of the block from its guides; extraction and a report of the result |
| `make eco-touch` | only when the ECO round's extracted verdict (`5_4_eco_after.verdict`) names setup below -10 ps, hold below zero, a slew or capacitance violator or the core reset synchronizer more than 40 ps off the mean: first the fix round, threshold-voltage swaps that move no wire (a slew net's driver to SL; for a hold miss an SL data cell to L or the endpoint register to SL), with its own verdict (`5_5_eco_fix.verdict`, swaps in `5_5_eco_fix.tsv`); only if that is not clean, the touch-up round, which repairs what misses or comes near a limit and routes the block again from its guides. The report is `5_5_eco_touch.rpt` in every case |
| `make eco-swap` | threshold-voltage swaps from L to SL on the worst setup paths of the touch-up's routed database, which keep every wire and so the extraction; a report (`5_6_eco_swap.rpt`) and the list of swaps (`5_6_eco_swap.tsv`) |
| `make final` | final report, netlist, SPEF and GDS from the swaps' database |
| `make handoff` | hand-off views from the final database (abstract, Liberty per corner, integration SDCs, netlists, SPEF, GDS, pin tables, pictures) and their checks; `make handoff-update` copies the small views into `handoff/`, `make handoff-cases` runs the checks on bad inputs, `make handoff-drop-maps` draws the VDD and VDDA drop maps from the sign-off ir check |
| `make signoff` | everything above from a clean checkout, the committed hand-off views, then `signoff run` in both modes (`SIGNOFF_JOBS`, default `NUM_CORES`) beside the other views and the project's own checks (`OWN_CORES` threads each, default 2), then the VDDA drop and the views' checks |
| `make ci-place` | the flow through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies |
| `make check-floorplan` | the placed database against the floorplan and scan targets |

The test command is `bash .ci/run`. At the release commit (`999ff4c`) it
passed 4 of 4 steps in a fresh clone with an empty HOME in 15 minutes,
beside a running sign-off run. At `dff9232` (the RTL of `58207cf`) it
passed 4 of 4 steps in a fresh clone with an empty HOME in 33 minutes,
beside a placement of the flow at 8 threads, and at `d86f333` (the RTL
of `39297cf`) the CI run of the landing passed in 31 minutes. It has not
been run at the commits since, which change documents, run records, the
latency bench and `signoff/pending` only.

The trials under `flow/trials/` are no stage of the flow: the grid trials
of `runs/grid.rst` (`grid_trial.tcl`), the path study and clock layer
shares of `runs/estimates.rst` (`path_study.tcl`, `path_compare.py`,
`def_layers.py`), the clock branch repeater of `runs/fourth_pass.rst`
(`branch_repeater.tcl`), the bad-input case of the touch-up's reset
step (`reset_lead_case.tcl`, `runs/fifth_pass.rst`), the clock budget
model of the specification (`clock_budget.tcl`, run in `sta`) and the
wide-wire check of `runs/wide_wire.rst` (`wide_wire.tcl`, run in
`openroad` on a copy of the placed database), and the clock wire by layer
and kind of net of `runs/seventh_pass.rst` (`clock_layers_used.tcl`, run
in `openroad` with `LAYERS_ODB` naming a database). The other Tcl ones
run through the flow's `run` target on a routed database.

### Project checks

`signoff` does not measure these targets, so short scripts of the project
do. Each prints its figures with PASS or FAIL and exits non-zero on a
failure; a missing file, report section or unreadable line is a failure.
`make check-cases` runs the clock, arrival and VDDA checks on bad inputs
kept in `tests/cases/`, where each must fail.

| command | what it measures | limit |
| --- | --- | --- |
| `make clock-tree` | `clk_core` insertion at SS from the PLL output to every register and SRAM clock pin; the spread over the registers less the core reset synchronizer; each SRAM clock pin's lead over the mean of its launch registers; the reset synchronizer's lead over the egress flops; `clk_core_out` against the earliest and the latest egress flop; hold buffers, by the pin they protect. It reads the SPEF given as `CLOCK_SPEF`, global route estimates with `CLOCK_GLOBAL_ROUTE=1` (the top level's wide rule at minimum-width resistance, as the extraction reads it), and placement estimates otherwise | 350 ps; 40 ps; 45 to 75 ps; 30 to 40 ps; 30 ps; recorded |
| `make compare-arrivals` | the register arrivals of `make clock-tree CLOCK_ARRIVALS=...` on a global route estimate (`ARRIVALS_ESTIMATE`) against those on the extracted database (`ARRIVALS_EXTRACTED`), at the latest register and at insertion | 20 ps |
| `make vdda-drop` | static drop on VDDA from the sign-off report | 2% |
| `make slvt` | SLVT share of standard cells | 25% |
| `make latency` | FIFO read of a packet's last beat to the occupancy that counts it, nearest and farthest ring | 14 cycles |
| `make xcheck` | four-state simulation, no unknown control output after reset | none unknown |
| `make scan-shift` | shift through all 16 chains and a capture with `test_mode` at 1 | every chain and capture |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | the floorplan targets |

The design is one level, so sign-off's timing is already flat.
