# KIENSA-RDE

KIENSA-RDE is the receive-side record disaggregation engine of a 400G
graph-analytics SmartNIC. It takes 512-bit beats from the MAC, finds the
active-message records inside UDP batch packets, and appends each record to
one of eight per-handler rings that two 256-bit pull ports drain. The block
is hardened flat in ASAP7 with `clk_core` at 960 ps from its own PLL, nine
register-file macros for the ingress FIFO and eight SRAM macros for the
rings. `LANES` is 1.

The design is not signed off. It is placed, not yet routed, and its placed
timing misses 960 ps by 86 ps after a trial repair. See "Status".

![placed layout](runs/layout_placed.png)

Placed database at `LANES` = 1: register files (green) under the ingress
pins in the north-west, the PLL (grey) in the south-west corner, the eight
ring SRAMs (orange) in two rows around the two channels, and cell density
in blue.

## Targets and results

Figures come from commit `2825730` (placement, trial repair and the bench in a CI run of that commit), with the trial clock tree from the commit that records it.

| target | limit | measured | source |
| --- | --- | --- | --- |
| line rate, records of 48 / `LANES` bytes and more | 100% | 100% at 48 B over eight rings | `signoff` bench, `line_rate_pct` |
| egress request to first word | 7 cycles | 7 | `signoff` bench, `egress_latency_cycles` |
| FIFO read to ring occupancy | 14 cycles | 12 idle and at line rate; 16 and 26 with held beats (miss) | `make latency` |
| core clock at SS, 0.63 V, 100 C, OCV | 960 ps (placed: within 48 ps) | -828 ps after placement, -86 ps after a trial timing repair (miss) | `runs/place_lanes1.rst` |
| size | about 50,000 cells | 121,773 at synthesis (103,683 without mapper buffers) | `runs/size_study.rst` |
| starting utilization | 50% | 50.5% after placement | `make check-floorplan` |
| insertion delay from the PLL | 350 ps | not measured: the trial tree builds, but the timer finds no `clk_core` arrival after it | `runs/cts_trial_lanes1.rst` |
| `clk_core_out` to egress flops | 30 ps | not measured, as above | `runs/cts_trial_lanes1.rst` |
| SLVT share of cells | 25% | 0.19% after placement, before the clock tree | `make slvt` |
| static IR drop, VDD and VSS / VDDA | 3% / 2% | not run (no routed database) | |
| setup and hold in both modes, routed, SS and FF | 0 slack | not run | |

## Status

Closed:

- Specification, interface notes and review table (`doc/`), with the plan
  review, a second reading of the plan and a review of the specification.
- Full RTL of every unit, with all 17 macros behind wrappers, and the
  project's own models of both SRAM kinds and stand-in PLL views.
- Self-checking testbench with a reference model: `signoff` bench passes all
  twelve runs; mutants catch 30 of 30 over all modules and 19 of 20 in
  control logic.
- Size study and `LANES` = 1.
- Constraints for `func` and `shift`; `signoff run --early` on the globally
  placed database passes lock, placement (taps), constrained, exceptions and
  sdc.
- Flow through detailed placement on the designed floorplan, with scan
  flops swapped and stitched into 16 chains; the floorplan check passes.

Open (also in `signoff/pending` where a check exists):

- Placed `clk_core` timing misses 960 ps; the scanner's beat-pop fanout is
  the worst path.
- FIFO-read-to-occupancy latency exceeds 14 cycles when beats wait in the
  scanner queue.
- Throughput below line rate for frames of one record, for records over 64
  bytes and for two rings drained at line rate (stated limits).
- Cell count is about twice the planned 50,000.
- Trial clock tree: builds only without insertion-delay balancing (the
  builder crashes otherwise), and insertion delay is not yet measured.
- Clock tree, routing, GDS and the full `signoff run`: not done yet.

## Building

The project needs the installed tools: Yosys with slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator 5.046, Icarus
Verilog, KLayout, ImageMagick and the `signoff` command, which is the
project's sign-off. `build/` may be a link to a cache folder.

| command | what it does |
| --- | --- |
| `make synth` | synthesis (`make synth LANES=2` for another size) |
| `make place` | floorplan, power grid, scan swap, global placement, scan stitching, repair and detailed placement |
| `make ci-place` | the flow through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies |
| `make cts-trial` | trial clock tree on the placed database |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `make latency`, `make xcheck`, `make scan-shift`, `make slvt` | the project's own latency bench, four-state reset check, scan shift simulation and SLVT share |
| `signoff run signoff/kiensa_rde.toml` | sign-off |

The test command is `bash .ci/run`.

The four-state check runs the RTL as Yosys elaborates it, because Icarus
13 cannot parse the RTL's member selects of packed-array elements. The
design is one level, so sign-off's timing is already flat.
