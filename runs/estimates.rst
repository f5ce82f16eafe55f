Estimates against extraction
============================

The third pass's second ECO round met +25 ps of setup on its own figures and
read -44.1 ps once routed and extracted (``third_pass.rst``). We read the 99
failing paths under three sets of parasitics to find where the difference
comes from.

Run
---

``flow/trials/path_study.tcl`` reported the worst setup path at SS to each
of the 99 endpoints three times, through the flow's ``run`` target, 2
threads each, beside the fourth pass's detailed route:

- global route stage database (``5_1_grt.odb``), global route estimates;
- route stage database (``5_3_fillcell.odb``) with its extraction
  (``5_4_eco_before.spef``), the same netlist as the first;
- ECO database (``5_4_eco.odb``) with its extraction (``5_4_eco.spef``).

``flow/trials/path_compare.py`` read the three reports (global route first)::

   99 endpoints in every report
   slack    p_grt.rpt: 23.7  p_before.rpt: -21.6  p_after.rpt: -16.3
   launch   p_grt.rpt: 441.9  p_before.rpt: 442.0  p_after.rpt: 444.7
   capture  p_grt.rpt: 1323.6  p_before.rpt: 1327.6  p_after.rpt: 1327.6
   data     p_grt.rpt: 813.9  p_before.rpt: 863.9  p_after.rpt: 857.3
   p_before.rpt / p_grt.rpt: load median 1.04 (86 nets), over 10 fF 1.08 (51)
   p_before.rpt / p_grt.rpt: wire delay median 1.19, sum 1.21 (79 nets)
   p_after.rpt / p_grt.rpt: load median 1.02 (80 nets), over 10 fF 1.05 (45)
   p_after.rpt / p_grt.rpt: wire delay median 1.14, sum 1.10 (70 nets)

Diagnosis
---------

- The clock reads the same in all three (launch 442 ps, capture 364 to 368
  ps after the edge), so the tree's estimate is not what moves. The 74 ps
  between launch and capture is there from the global route on: the ring
  staging registers sit behind their clock gate on a shorter branch than
  the crossbar registers that feed them.
- The data paths read 50 ps (6%) slower extracted than estimated. Loads
  are 4 to 8% higher and wire delay about 20% higher.
- The ECO repaired against the extracted figures, but every net that it
  resized or buffered went back to a global route estimate. On the worst
  path the crossbar register's 38 fF output net reads 48.7 ps of wire
  estimated and 72.3 ps extracted; the ECO resized the inverter at its end,
  so repair counted about 23 ps on that net alone that the route did not
  give. Repair believed that it had taken the worst path from -37.1 ps to
  past +25 ps. Extracted after the route, the path read -44.1 ps.

Fix
---

- The ECO scales the signal layers' resistance by 1.10 and capacitance by
  1.07 (wire delay 1.18 times) before repair, so that the nets that it
  edits are judged close to extraction (``flow/eco.tcl``, commit
  ``5c25433``). The scaling is read back on every corner and must match.
  Unchanged nets keep their extracted parasitics.
- The clock is not moved by the route on these paths, but 60% of its wire
  lay on M2 and M3 (``flow/trials/def_layers.py`` on the third pass's final
  DEF)::

     clock          50390 um  M2 32.5%  M3 27.9%  M4 20.0%  M5 16.6%  M6 2.6%  M7 0.5%
     signal       1406171 um  M2 16.1%  M3 31.9%  M4 21.7%  M5 14.6%  M6 11.4%  M7 4.3%

  The tree is built on M5 estimates, and the insertion read 533.8 ps
  extracted on the third pass against 402.4 ps on placement parasitics.
- We then kept clock nets on M4 to M7 at global route
  (``set_routing_layers -clock M4-M7`` in a hook before it, commit
  ``598ae37``) and ran the fourth pass's global route again from its tree,
  3 threads. The router found the same 3,114 clock nets, and its first
  congestion report matched the fourth pass's to the last track on every
  layer (M2 547,371, M3 789,109, M4 445,571 and so on), so the range moved
  no clock wire. We stopped the run and took the hook out again. The
  platform's own global route settings, read at the floorplan, already set
  the same range (``MIN_CLK_ROUTING_LAYER`` is M4), so the hook repeated
  them. The clock wire on M2 and M3 lies there in spite of the range; we
  did not read whether the router leaves the leaf nets out of it or the
  detailed router moves them down.
- The clock's layer shares weigh out to about 33 ohm/um and 0.175 fF/um,
  close to the platform's signal average (32.3 ohm/um, 0.173 fF/um) and far
  from the M5 figure (19.3 ohm/um) that the tree is built with. The tree's
  estimate, not the route, looked the better place to correct this; the
  trial below did so.

Tree built with the routed layer shares
---------------------------------------

As a trial, the tree stage ran again on the fourth pass's placement with
the clock estimated at the layer shares above instead of M5 (``set_wire_rc
-clock -resistance 3.28E-02 -capacitance 1.75E-01`` in the flow's setup
file, in a worktree only), 3 threads at low priority beside the fourth
pass's ECO. The tree was then routed globally in a session of its own with
the platform's settings, and ``make clock-tree CLOCK_GLOBAL_ROUTE=1`` read
both trees on their global route estimates:

================================ ============== ==============
``clk_core`` at SS, global route fourth pass    trial
================================ ============== ==============
insertion, max / mean (ps)       526.2 / 441.3  518.3 / 437.7
spread over all sinks (ps)       162.5          152.2
spread over registers (ps)       144.8          135.7
``clk_core_out`` from egress     +17.5          -13.7
hold buffers after the tree      12,919         14,888
================================ ============== ==============

The estimate moves the routed tree by about 10 ps, and costs 2,000 more
hold buffers. The trial's own global route stage was stopped in its hold
repair, which had stayed at -85.3 ps on ``u_egress0.band_data[414]_reg/SI``
for 2,990 iterations. The estimate is not the cause of the spread, and the
change was not taken into the flow.

Not done: the spread between the gated staging branch and the free
crossbar branch is left to the tree, and the scaling factors come from the
99 paths only, not from every net of the block.
