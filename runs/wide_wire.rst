Wide clock wire on M6 and M7
============================

A clock trunk on M6 and M7 could be drawn 0.16 um wide with 0.072 um
spacing, five times the 0.032 um minimum and the next width that the tech
LEF's width table allows (0.032, 0.16, 0.288, 0.416, 0.544 um). Drawn, such
a wire has a fifth of the resistance per um. Before the clock budget counts
on that, we measured whether the flow's global route estimate and the
extraction that sign-off uses give the wide wire its lower resistance. We
expected neither to.

What was run
------------

``flow/trials/wide_wire.tcl`` on a copy of the placed database of lanes1
(``3_place.odb``, sha1 ``837411695ed1``), with the SS Liberty files of the
SLVT, LVT and RVT cells, ``setRC.tcl`` and ``flow/setup.tcl``::

   WIDE_WIRE_ODB=/var/cache/kiensa-wide/place.odb \
   WIDE_WIRE_OUT=/var/cache/kiensa-wide/place \
   openroad -exit -no_init -threads 4 flow/trials/wide_wire.tcl

The run took 7 min 13 s and 2.9 GB, of which the global route of the whole
block took 5 min 42 s.

The script places four pairs of ``BUFx12f_ASAP7_75t_SL`` and joins each
pair with one net of about 100 um:

======= ===== ========== =============================================
net     layer width (um) place
======= ===== ========== =============================================
m6_min  M6    0.032      y = 113.8 um, x = 240.9 to 340.9 um
m6_wide M6    0.160      y = 124.6 um, x = 240.9 to 340.9 um
m7_min  M7    0.032      x = 192.2 um, y = 77.9 to 177.8 um
m7_wide M7    0.160      x = 197.6 um, y = 77.9 to 177.8 um
======= ===== ========== =============================================

The M6 nets lie north of the ring macros and the M7 nets in the channel
between ring 0 and ring 1, each midway between two straps of its own
layer. The script stops if a test net crosses a macro. The wide nets carry
the rule from ``create_ndr -name wide_wire -width {M6:M7 0.16} -spacing
{M6:M7 0.072}``.

For the estimate, a clock is put on each driver pin, so that the test nets
are clock nets and ``set_routing_layers -clock M6-M7`` asks the router for
M6 and M7. The rest of the block is routed in M2 to M7 with the platform's
0.25 adjustment. ``estimate_parasitics -global_routing -spef_file`` then
writes the estimate, and the estimator's ``est_rc`` debug trace gives the
layer, length, resistance and capacitance of each segment.

Each wire is then drawn with ``odb::dbWireEncoder``: a stack of single-cut
default vias from the M1 bar of the driver pin, one straight segment on the
layer (the wide ones through the rule's layer rule) and a stack down to the
load pin. The database holds 0.032 and 0.160 um for the four segments, and
the script checks both. Extraction is run as sign-off runs it, with the
kit's cut resistances, ``define_process_corner -ext_model_index 0 X`` and
``extract_parasitics -ext_model_file rcx_patterns.rules``, then
``write_spef``.

Per-um figures are taken on the test layer only, because the via stacks
and pin stubs weigh as much as 100 um of wide wire. For the estimate they
come from the trace segments on that layer (between gcell centres). For
extraction they come from the largest resistor of the net, which is the
straight wire, over the length of the drawn shape (pin to pin plus one
width), since that is what the extractor charges.

Lines from the tools
--------------------

Estimate trace, resistance in ohms and capacitance in fF::

   m6_wide:6 -> m6_wide:7 100.32u layer=6 r=237.997 c=17.671
   m7_min:8 -> m7_min:9 99.75u layer=7 r=1249.977 c=14.666
   m7_wide:7 -> m7_wide:8 99.75u layer=7 r=249.995 c=14.666

Extracted SPEF, the straight wire of each net in ohms::

   m6_min   3 *115101:12 *115101:14 1188.43
   m6_wide  3 *115100:12 *115100:17 1189.95
   m7_min   3 *115098:14 *115098:16 1250.1
   m7_wide  3 *115097:14 *115097:19 1251.7

Results
-------

Drawn resistance is the sheet resistance in the database (0.380 ohm/sq on
M6 and 0.401 ohm/sq on M7, as ``setRC.tcl`` gives at the minimum width)
over the drawn width.

======= ====== ====== ========== ========== ======== ==========
net     drawn  ohm/um ohm/um     fF/um      fF/um
        width  drawn  estimate   extracted  estimate extracted
======= ====== ====== ========== ========== ======== ==========
m6_min  0.032  11.86  11.86      11.88      0.176    0.101
m6_wide 0.160  2.37   2.37       11.88      0.176    0.099
m7_min  0.032  12.53  12.53      12.51      0.147    0.123
m7_wide 0.160  2.51   2.51       12.51      0.147    0.123
======= ====== ====== ========== ========== ======== ==========

Wide over minimum width, the resistance per um is 0.200 drawn, 0.200 in
the estimate and 1.000 in extraction, on both layers.

Whole nets, vias and pin stubs included:

======= ========== ========= ========== =========
net     estimate   estimate  extracted  extracted
        ohms       fF        ohms       fF
======= ========== ========= ========== =========
m6_min  2351.6     18.29     1338.8     10.11
m6_wide 467.0      17.76     1340.4     9.86
m7_min  1483.6     14.82     1416.9     12.28
m7_wide 487.4      14.74     1418.5     12.29
======= ========== ========= ========== =========

The router did not keep m6_min on M6 in spite of the clock range. It took
57.0 um of M6, 33.1 um of M4 and 10.3 um of M2, hence its 2352 ohm. In a
session where only the test nets were routed, it stayed on M6 for its
whole length, with the same 11.86 ohm/um. We did not find out why the
range did not hold this net.

Rules and layer values
----------------------

Neither file has a width axis. Every table in ``rcx_patterns.rules`` has a
width table with one entry, the layer's minimum width, and each of the 55
rows of the M6 resistance table carries the same value (kohm/um)::

   Metal 6 RESOVER
   WIDTH Table 1 entries:  0.032
   ...
   0 0.032 0 0.0118795

``setRC.tcl`` sets one resistance and one capacitance per layer, per um at
the minimum width (kohm/um and fF/um)::

   set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
   set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01

The credit in the estimate comes from the estimator itself. For a net with
a non-default rule it divides the layer's resistance by the ratio of the
rule width to the layer width, and it leaves the capacitance as it is.

Conclusion
----------

- The budget must not credit the wide wire. Sign-off extracts a 0.16 um
  wire on M6 or M7 at the resistance of a minimum-width one, 11.88 and
  12.51 ohm/um, five times the drawn value. This is a tool row: OpenRCX
  with the kit's rules reads every width as the minimum width.
- Our expectation was wrong for the estimate. The global route estimate
  credits the wide wire in full (2.37 and 2.51 ohm/um), so every stage that
  repairs on it will see a wide trunk five times less resistive than
  sign-off will. This is a second tool row: estimate and extraction differ
  by a factor of five on wide non-default-rule nets.
- Neither tool raises the capacitance with the width, although a wider
  wire has more area capacitance.

Not checked
-----------

- Only the grid is routed in the placed database, so the extracted
  capacitance is that of a wire with no signal neighbours. It cannot be
  set against the estimate's values, which were fitted on routed designs.
- The buffers sit on top of placed cells without legalisation, the wires
  are off the routing tracks, and the vias are single cuts. No DRC was run.
  None of this enters the per-um figures.
- No timing was run. Extraction used the kit's one rule set, so there is
  no corner spread.
- The script stops with a message and exit code 1 on a bad input. With
  ``WIDE_WIRE_ODB`` pointing to a missing file it stopped at FLW-1041, and
  without ``WIDE_WIRE_OUT`` at FLW-1040. A copy that left m7_wide undrawn
  stopped at FLW-1046 (``m7_wide has no wire``). The checks for a net
  missing from the estimate (FLW-1045) and from either SPEF (FLW-1049,
  FLW-1050) were not triggered on purpose.

Run again
---------

The tool row was tried again with OpenROAD 26Q2 and signoff 1.6d, with
the same script on a fresh copy of the same placed database (sha1
``837411695ed1``), at 4 threads: 8 min 34 s and 2.8 GB. Every figure of the
table above came out the same, to the last digit. The extraction still
reads 11.880 ohm/um on M6 and 12.509 ohm/um on M7 for the 0.16 um wire,
and the row stays open.
