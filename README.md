# KIENSA-RDE

KIENSA-RDE is the receive-side record disaggregation engine of a 400G
graph-analytics SmartNIC. It takes 512-bit beats from the MAC, finds the
active-message records inside UDP batch packets, and appends each record to
one of eight per-handler rings that two 256-bit pull ports drain. The block
is hardened flat in ASAP7 with `clk_core` at 960 ps from its own PLL, nine
register-file macros for the ingress FIFO and eight SRAM macros for the
rings. `LANES` is 1.

The design is not signed off. The third pass on the frozen RTL is routed
through an ECO round to a final database and GDS, and its whole `signoff
run` ended in SIGNOFF FAIL (`runs/third_pass.rst`): 23 checks pass,
routing, drc and lvs fail, and ir, slack, electrical and record stay open.
Every sign-off check now reads the final netlist. The misses left are
routed setup and slew after one ECO round, the ECO database's lost patch
wires (routing, DRC, LVS), two shift-mode hold checks at ports, static IR
drop on VDD and VSS, and the clock tree's insertion and spread; they are
listed below and in `signoff/pending`. `make signoff` has not yet run end
to end from a clean checkout. The planned size is about 105,000 cells at
`LANES` = 1 (the first plan said 50,000; see the specification).

![routed layout](runs/layout_routed.png)

Final database of the third pass with all layers (`6_final.gds`, drawn by
`flow/handoff/picture_layout.py`): the PLL and its VDDA and VSSA patch in
the south-west corner, the M9 straps (dark, north to south) and M8 straps
(grey, east to west), the channel and ring-block wiring on M7 (orange)
over the rings in the east, and the lower layers in lighter colours. The
SRAM and register-file macros have no layout of their own in the kit.

![clock tree of the third pass](runs/clock_tree_third_pass.png)

Clock trees of the third pass's final database (drawn by
`flow/handoff/picture_data.tcl` and `flow/handoff/picture_clock.py`):
`clk_core` in blue from the PLL's test mux at the die's centre, darker and
wider near the root, `rx_clk` in orange over the FIFO bank, `apb_pclk` in
green in the west. Tree cells are red, the ring and FIFO macros outlined.

## Targets and results

Each row names the run that gave its figure. "Third pass" is the frozen
RTL through `make final` with the flow of commit `2316243` (stages
through global route from `2da2223`, the ECO stage from `7ac854c`), 8
threads, and "sign-off" is its `signoff run`; "first pass" is the routed
database of commit `cb4d6ea`, before the freeze.

| target | limit | measured | source |
| --- | --- | --- | --- |
| line rate, records of 48 / `LANES` bytes and more | 100% | 100% at 48 B over eight rings | `signoff` bench, `line_rate_pct`, third pass |
| egress request to first word | 7 cycles | 7 | `signoff` bench, `egress_latency_cycles`, third pass |
| FIFO read to ring occupancy | 14 cycles | 12 idle, at line rate and with 16-byte records; 14 for a 1 KB record behind a backlog | `make latency`, commit `5014e7e`; its 8 runs pass again beside the third pass's sign-off |
| core clock, function mode, SS setup and FF hold, extracted | 960 ps, hold met | setup -40.9 ps at SS (100 endpoints, TNS -1.55 ns; -179.4 ps before the ECO); hold +9.4 ps at FF | `signoff` slack, third pass |
| shift mode, SS | hold met | removal -24.0 ps (`rst_n` at the counter reset synchronizers), output hold -18.7 ps (`clk_core_out`); setup met | `signoff` slack, third pass |
| slew and capacitance | 320 ps, Liberty limits | slew over 320 ps on 155 pins at SS (worst 353.8 ps) and 3 at TT and FF; capacitance over the limit on 1 to 2 pins (worst 25.2 fF against 23.0); 2,448 slew pins before the ECO | `signoff` electrical, third pass |
| size | about 105,000 cells at `LANES` = 1 (first plan 50,000); ceiling 150,000 at synthesis | 121,435 at synthesis with mapper buffers, 103,716 counted by `signoff` size; 138,755 placed | `signoff` size and placement, third pass |
| utilization | 50% at the start | 53.5% of the core after routing (cells, taps and macros) | `make check-floorplan`, third pass |
| insertion delay from the PLL at SS | 350 ps | 531.9 ps max, mean 429.1 ps (402.4 ps on placement parasitics) | `make clock-tree`, third pass, extracted |
| spread of `clk_core` over registers and SRAM clock pins at SS | 40 ps | 175.4 ps (356.5 to 531.9 ps); registers alone 159.9 ps | `make clock-tree`, third pass, extracted |
| `clk_core_out` to egress flops | 30 ps | +10.1 ps from the mean of 649 egress flops | `make clock-tree`, third pass, extracted |
| port skew and clock slew | `signoff` clocks | pass; clock-pin slew at most 31.8 ps | `signoff` clocks, third pass |
| SLVT share of cells | 25% | 4.01% of 138,755 cells | `make slvt`, third pass |
| static IR drop, VDD and VSS / VDDA | 3% / 2% | VDD 11.46%, VSS 5.71% / VDDA 0.197% | `signoff` ir, `make vdda-drop`, third pass |
| DRC, routing and LVS | clean | fail on the ECO's database: router check 72,938 markers, deck 50,020 markers in six judged rules, 27 M2 pieces missing from the GDS; the route stage's database, without the ECO, passed all three | `signoff` drc, routing and lvs, third pass |
| scan shift through all 16 chains | every chain | 23,167 scan flops in 16 chains shift and capture on the final netlist | `make scan-shift`, third pass |

## Status

Closed:

- Specification, interface notes, integration notes and review table
  (`doc/`).
- Full RTL of every unit with all 17 macros behind wrappers, the project's
  own models of both SRAM kinds and stand-in PLL views. The RTL is frozen.
- Self-checking testbench with a reference model; mutants, coverage and
  the gate-level runs pass in `signoff`.
- Clock tree built with the tree builder's own balancing. Its crash was a
  tool fault on a root net driven by a macro pin of clock use, worked round
  in the flow (`runs/clock_tree_balanced.rst`).
- Hold after the tree and after global route: with the clock-out buffer,
  the SRAM clocks and the scan chain order set on the timed tree, repair
  meets the 15 ps margin (third pass); after the ECO, hold is met at both
  corners on extracted parasitics.
- Netlist readability: every sign-off check reads the third pass's final
  netlist (rtl, equiv, gatesim, power and ir ran), and `make scan-shift`
  passes on it.
- Detailed route and ECO route end without a router marker. On the route
  stage's database, signed off without the ECO, DRC, routing and LVS pass
  in `signoff`. Port skew passes in `signoff` clocks.
- Clock-domain crossings listed in the sign-off configuration, and the
  unread APB write-data bits allowed with their reason.
- VDDA static drop within 2%.
- A clean clone rebuilt the third pass through global route from committed
  files; its databases through the tree are identical to this pass's.
- Hand-off: `make handoff` writes and checks the LEF abstract, late and
  early Liberty per corner, netlists, SPEF, SDC, GDS, pin tables and
  pictures; the views in `handoff/` come from the third pass's final
  database (`runs/handoff.rst`).

Open (also in `signoff/pending`):

- Routed setup and slew after one ECO round: setup -40.9 ps at SS on 100 endpoints and slew over 320 ps on 155 pins. A second ECO
  round on the final database is the next step.
- Shift-mode removal of `rst_n` at the counter reset synchronizers and
  output hold of `clk_core_out`, 20 to 27 ps short, because the flow
  repairs the function mode only.
- Static IR drop VDD 11.5% and VSS 5.7% against 3%. The drop is spread over
  the whole core, so the grid below M8 needs more metal, which changes the
  floorplan stage and needs a full pass. The limits' macro powers are added
  to the macros' own Liberty power in the analysis.
- Insertion delay and spread of `clk_core` (531.9 ps routed against 350 ps,
  175.4 ps against 40 ps). Eight trees were compared, our own trunk and
  taps among them, and none met either (`runs/clock_tree_balanced.rst`).
- `make signoff` has not run from a clean checkout.
- Throughput below line rate for frames of one record, for records over 64
  bytes and for two rings drained at line rate (stated limits).
- Routing, DRC and LVS of the ECO's database fail: its router check, six
  judged deck rules on M2 to M4 and V1, and 27 M2 pieces missing from the
  GDS. The ECO wrote its database after the last extraction, which drops
  the router's patch wires; the stage now writes it first, and the rerun
  had not ended when this was written. The route stage's database, signed
  off without the ECO, passed all three (`runs/third_pass.rst`).
- Known weaknesses: two mutants survive (a credit-pacing bit that moves one
  FIFO read without a port effect, and egress `accept` stuck at 1 on held
  request fields, which changes no output); the counter snapshot's
  acknowledge and about 6,000 wide data flops have no reset; the four-state
  check runs the Yosys elaboration of the RTL because Icarus 13 cannot parse
  its packed-array member selects; the latency bench probes internal names;
  the PLL model drops lock only when its enable falls;
  `apb_pwdata[31:16]` and `apb_pstrb[3:2]` reach no register.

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
`NUM_CORES=8`; a stage repeats exactly only at the same thread count.

| command | what it does |
| --- | --- |
| `make synth` | synthesis (`make synth LANES=2` for another size) |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching, repair and detailed placement with setup repair |
| `make cts` | clock trees with balancing, then, in a session of its own on the timed tree, the clock-out buffer, SRAM clocks and scan chain order, and setup and hold repair |
| `make grt`, `make route` | global route with repair; detailed route and fill |
| `make eco` | the ECO round on the routed database: extraction, repair of slew, capacitance, setup and hold at both corners, legalization of the changed cells, and a new route of the block from its guides |
| `make final` | final report, netlist, SPEF and GDS from the ECO's database |
| `make handoff` | hand-off views from the final database (abstract, Liberty per corner, integration SDCs, netlists, SPEF, GDS, pin tables, pictures) and their checks; `make handoff-update` copies the small views into `handoff/`, `make handoff-cases` runs the checks on bad inputs, `make handoff-drop-maps` draws the VDD and VDDA drop maps from the sign-off ir check |
| `make signoff` | everything above from a clean checkout, the hand-off views, then `signoff run` in both modes, the project's own checks and the views' checks |
| `make ci-place` | the flow through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies |
| `make check-floorplan` | the placed database against the floorplan and scan targets |

The test command is `bash .ci/run`.

### Project checks

`signoff` does not measure these targets, so short scripts of the project
do. Each prints its figures with PASS or FAIL and exits non-zero on a
failure; a missing file, report section or unreadable line is a failure.
`make check-cases` runs the clock and VDDA checks on bad inputs kept in
`tests/cases/`, where each must fail.

| command | what it measures | limit |
| --- | --- | --- |
| `make clock-tree` | `clk_core` insertion at SS from the PLL output to every register and SRAM clock pin, and its spread over them; `clk_core_out` against the egress flops' mean arrival; hold buffers added | 350 ps; 40 ps; 30 ps; recorded |
| `make vdda-drop` | static drop on VDDA from the sign-off report | 2% |
| `make slvt` | SLVT share of standard cells | 25% |
| `make latency` | FIFO read of a packet's last beat to the occupancy that counts it, nearest and farthest ring | 14 cycles |
| `make xcheck` | four-state simulation, no unknown control output after reset | none unknown |
| `make scan-shift` | shift through all 16 chains and a capture with `test_mode` at 1 | every chain and capture |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | the floorplan targets |

The design is one level, so sign-off's timing is already flat.
