Size study: LANES at the first synthesis
========================================

The architecture sets ``LANES`` (1 to 3) at the first synthesis to come
nearest the planned 50,000 cells. We synthesized the full design, all units
and all 17 macros, at each value with the flow's synthesis settings (LVT
logic and flops, no adder map, DFFHQx4 excluded so that every flop has a
scan twin). Cell counts are from the synthesis statistics report; the logic
count leaves out the BUFx2 cells that the mapper inserts and placement
removes.

===== ============ =========== ======= ============================
LANES all cells    logic cells flops   cell area (um2, with macros)
===== ============ =========== ======= ============================
1     121,773      103,683     23,166  31,651
2     123,261      108,261     23,174  31,855
3     146,857      125,029     24,300  34,486
===== ============ =========== ======= ============================

All three values land at about twice the plan. ``LANES`` = 1 comes nearest,
so the design is built with it. The rings (about 4,000 cells each, with the
512-flop mark store), the two egress ports (about 6,000 each, mostly the
skid buffers) and the scanner (about 25,000 to 34,000, the single-cycle
record chain over a 32-dword buffer) make up most of the count. The size
check's ceiling, 1.5 times the 100,000 cells of the limits, holds at every
value.

With ``LANES`` = 1 the requirement's line rate applies to records of 48
bytes and more. The misses measured at ``LANES`` = 2 for records of 36 to
44 bytes therefore fall outside the promised range. The scanner's record
chain, which missed 960 ps by about 10 ps after a quick placement at
``LANES`` = 2, is one header select shorter.

Not done: a reduction of the count toward 50,000. The candidates are the
mark store (4,096 flops) and the egress skid depth (eight entries per
port).
