# KIENSA-RDE

KIENSA-RDE is the receive-side record disaggregation engine of a 400G
graph-analytics SmartNIC. It takes 512-bit beats from the MAC, finds the
active-message records inside UDP batch packets, and appends each record to
one of eight per-handler rings that two 256-bit pull ports drain. The block
is hardened flat in ASAP7 with `clk_core` at 960 ps from its own PLL, nine
register-file macros for the ingress FIFO and eight SRAM macros for the
rings.

The design is not signed off. See "Status" below.

## Targets and results

| target | limit | measured | source |
| --- | --- | --- | --- |
| core clock at SS with OCV | 960 ps | not yet | |

## Status

Closed:

Open:

## Layout

## Building

The project needs the installed tools: Yosys with slang, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog,
KLayout, and the `signoff` command, which is the project's sign-off.

| command | what it does |
| --- | --- |
| `make synth` | synthesis at `LANES` = 2 (`make synth LANES=1` for the size study) |
| `make place` | floorplan, power grid, scan swap, placement and scan stitching |
| `make ci-place` | the flow through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies |
| `make check-floorplan` | the placed database against the floorplan and scan targets |
| `bash .ci/run` | the landing checks |

The test command is `bash .ci/run`.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench |
| `views/` | project-written models of the SRAM macros and stand-in PLL views |
| `flow/` | flow settings, Tcl hooks, constraints by mode, scan scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface notes, review table |
| `runs/` | run table and records |
| `tests/` | the project's own checks |
