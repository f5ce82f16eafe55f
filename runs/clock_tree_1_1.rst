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
