Hand-off views
==============

Fourth pass
-----------

``make handoff-update`` rebuilt the views from the fourth pass's final
database (commit ``c17a14a``, four jobs of two threads, 7 minutes) and
copied them into ``handoff/``, and ``make signoff`` then ran sign-off's
rebuilt check (7 of 7 items pass) and ``make handoff-checks``:

=================== ======================================================
check               result
=================== ======================================================
abstract            PASS: 375.84 x 187.92 um, 1,264 signal pins for 1,264
                    port bits, supply pins VDD VSS VDDA VSSA
timing model        PASS at both corners: every probe within 1.0 ps of the
                    flat database (-0.88 to +1.00 ps)
netlists            PASS: 138,462 cells without and 351,084 with the
                    physical-only cells; Yosys and Verilator read both
constraints         PASS in both modes (2,424 drivers of nets without a
                    load have no parasitics)
pin order           PASS: 523 ingress pins in MAC byte order, 618 egress
                    pins against ``flow/pin_order.tsv``
=================== ======================================================

The views now carry the committed power grid. ``make handoff-drop-maps``
drew the VDD and VDDA drop maps from the run's ir check::

   drop_map: VDD worst 11.826 mV (1.689% of 0.7 V) at clkbuf_sram_23 (100.548, 138.51),
     351083 points
   drop_map: VDDA worst 1.376 mV (0.197% of 0.7 V) at u_clkrst.u_pll (15.104, 14.41), 1 points

The layout picture now draws M8 and M9 hollow, since the committed grid's
straps, filled, hid every layer below them. A clean ``make signoff`` will
rebuild the database, and its views must then equal these.

Third pass, second ECO round
----------------------------

``make handoff-views`` ran on the final database of the third pass's second
ECO round (commit ``ea6a9d5``) with four jobs of two threads in 7 minutes,
and ``make handoff-update`` copied the LEF, both Liberty pairs, both SDCs
and the pictures into ``handoff/``. The shift SDC now carries the written
false path on ``clk_core_out``. ``make handoff-checks`` then ran beside the
end of the sign-off run:

=================== ======================================================
check               result
=================== ======================================================
abstract            PASS: 375.84 x 187.92 um, 1,264 signal pins for 1,264
                    port bits, supply pins VDD VSS VDDA VSSA
timing model        PASS at both corners: every probe within 1.52 ps of the
                    flat database (-1.36 to +1.52 ps)
netlists            PASS: 139,714 cells without and 349,848 with the
                    physical-only cells; Yosys and Verilator read both
constraints         PASS in both modes (2,387 drivers of nets without a
                    load have no parasitics)
pin order           PASS: 523 ingress pins in MAC byte order, 618 egress
                    pins against ``flow/pin_order.tsv``
=================== ======================================================

The views carry the third pass's power grid. The grid now committed
(``grid.rst``) changes the abstract's supply pins, and the SDCs name the
register nearest the mean clock arrival as their reference pin, which
depends on the routed tree; so the views have to be written again from the
database that a clean ``make signoff`` will rebuild.

Third pass
----------

``make handoff-views`` ran on the third pass's final database (flow of
``7ac854c``, after the ECO round) with four jobs of two threads in 6
minutes, and ``make handoff-update`` copied the LEF, both Liberty pairs,
both SDCs and the pictures into ``handoff/``. ``make handoff-checks`` then
ran beside the sign-off run:

=================== ======================================================
check               result
=================== ======================================================
abstract            PASS: 375.84 x 187.92 um, 1,264 signal pins for 1,264
                    port bits, supply pins VDD VSS VDDA VSSA
timing model        PASS at both corners: every probe within 1.52 ps of the
                    flat database (largest: egress output setup)
netlists            PASS: 138,773 cells without and 349,102 with the
                    physical-only cells; Yosys and Verilator read both
constraints         PASS in both modes, after the check was changed to
                    count only loaded drivers without parasitics (2,387
                    drivers of nets without a load have none)
pin order           PASS: 523 ingress pins in MAC byte order, 618 egress
                    pins against ``flow/pin_order.tsv``
=================== ======================================================

The constraints check first failed on those 2,387 drivers, every one on a
net without a load (the clock trees' dummy loads and open outputs). Given
the first pass's SPEF with the third pass's netlist, the changed check
still fails, on 1,991,673 warnings while reading that SPEF and on
18,575 loaded drivers without parasitics.

::

   egress_output     eg0_rsp_data[0]  setup flat    348.34 model    349.86 difference   +1.52 ps
   egress_output     eg0_rsp_data[0]  hold  flat    102.96 model    101.60 difference   -1.36 ps
   PASS model: 12 slacks within 5 ps of the flat database       (slow corner)
   PASS model: 12 slacks within 5 ps of the flat database       (fast corner)

The sections below record the first full pass's views, on which the
scripts were first run.

``make handoff`` was run on a copy of the first full pass's final files
(``6_final.odb``, ``.v``, ``.spef``, ``.gds``, flow of commit ``cb4d6ea``),
with two threads per OpenROAD session and two sessions at a time. The views
went to a build folder of their own, and the small ones were then copied
into ``handoff/`` with ``make handoff-update``. The make rules were read
with ``flow/handoff.mk`` added to the Makefile from the command line. A
second run into an empty output folder took 8 min 14 s with two jobs, and
wrote the committed views again byte for byte.

=================================== ============ ============ ==========================
step                                time         peak memory  result
=================================== ============ ============ ==========================
abstract (``write_abstract_lef``)   under 1 min  1.5 GB       written
SPEF, one session per corner        65 s         0.9 GB       written
integration SDC, each mode          1.6 to       3.1 GB       written
                                    2.6 min
timing model, one session per       1.7 to       2.1 GB       written
corner                              2 min
model check, each corner            1 to 2 min   not read     FAIL
netlist check, each netlist         1 min        not read     FAIL
constraints check, each mode        3 min        not read     FAIL
abstract and pin order checks       1 min        not read     PASS
=================================== ============ ============ ==========================

Checks
------

The abstract reads beside the kit's technology LEF, and its pins equal the
top module's ports::

   PASS lef: kiensa_rde.lef: BLOCK 375.84 x 187.92 um, 1264 signal pins for 1264 port
   bits of kiensa_rde in 6_final.v, supply pins VDD VSS VDDA VSSA, obstructions on M1 M2
   M3 M4 M5 M6 M7 M8 M9

The pins lie in the order that the floorplan asks for::

   PASS pin_order: 523 ingress pins from x 2.172 to 186.732 um in MAC byte order,
   618 egress pins from x 189.084 to 373.712 um against 618 in flow/pin_order.tsv

Both netlists fail on the name clash that stopped seven sign-off checks of
this pass. With the 2,850 clashing nets renamed in a copy, both pass
(136,470 cells without and 349,755 with taps, fill and decap; the 2,340
open outputs are the clock trees' dummy loads)::

   FAIL netlist: kiensa_rde.v: yosys (exit 1): kiensa_rde.v:469723: ERROR: Cannot add cell
   `\fanout__000719__0_0' because a signal with the same name was already created
   PASS netlist: renamed.v: 167 cell types, yosys cells 136470, verilator lint clean apart
   from 2340 open cell outputs

The integration SDCs match every object of the netlist in both modes. The
run still fails on the parasitics of the same nets, whose internal nodes
the SPEF reader takes for pins of the inverters::

   FAIL constraints/kiensa_rde_func: warnings netlist 0, parasitics 3123030, constraints 0;
   Warning 1652: kiensa_rde_slow.spef line 488481, pin fanout_scan_en_0_225:601 not found.;
   2415 drivers without and 2850 with partial parasitics

The SPEF of each corner equals the flow's ``6_final.spef`` apart from the
date line (137,360 nets, 1,611,442 resistors, 2,610,297 coupling
capacitors), because ASAP7 ships one set of extraction rules.

The timing model misses its 5 ps limit on the ports timed to the forwarded
clock and on hold at every output. Inputs on port clocks agree exactly::

   model kiensa_rde_slow.lib against 6_final.odb, slow corner, bound 5 ps
     flat database: clk_core_out 378.9 ps late, 356.8 ps early after the PLL output
     mac_input     rx_data[0]      setup flat 702.55 model 702.55 difference  +0.00 ps
     egress_input  eg0_req_valid   hold  flat 130.45 model 120.35 difference -10.10 ps
     egress_output eg0_rsp_data[0] hold  flat  95.94 model 135.43 difference +39.49 ps
     apb_output    apb_prdata[0]   hold  flat 298.71 model 311.72 difference +13.01 ps

Timing model
------------

Each corner now gives two models, written in one OpenROAD session with
only that corner's Liberty loaded: ``kiensa_rde_<corner>.lib``, the late
model for ``read_liberty -max``, and ``kiensa_rde_<corner>_early.lib``, the
early one for ``read_liberty -min``. The figures of this section were
measured on the first full pass's database (``6_final.odb`` of
``build/pass1``, flow of commit ``cb4d6ea``), with the SPEF and function
mode SDC written again from it into a build folder of their own. The
other sections of this record give the first run, before the early model.

The generator departs from a plain ``write_timing_model`` in these ways:

* ``write_timing_model`` makes arcs only to clocks whose source is a port.
  On the test netlist, with the core clock on the PLL output, the ports
  timed to it got no arc at all. ``clk_core`` is therefore given the
  ``clk_core_out`` port as a second source while the model is written, and
  ``finish_liberty.py`` drops the arcs of that port to itself.
* The model check found that the output tables counted the SDC's 10 fF
  twice. A ``set_load 0`` after
  the SDC reached neither the clock-to-output nor the forwarded clock's
  delay, so ``set_load`` is switched off while the SDC is read. The
  forwarded clock's delay fell from 378.9 ps to 365.8 ps at the slow corner
  without the load (262.7 ps against 269.6 ps at the fast corner), and the
  10 fF is put back on that port alone, since the cluster's budgets assume
  it.
* ``set_driving_cell`` is switched off too. On the test netlist the setup
  arc of an input changed from 14.54 ps to 14.32 ps with
  ``BUFx2_ASAP7_75t_R`` on the ports, because the driver's 2.0 ps on the
  data port and 1.3 ps on the clock port were counted into it.
* In the first run the arcs to ``clk_core_out`` were moved by the
  forwarded clock's delay, which left them 5 to 16 ps pessimistic, and hold
  at every output was up to 39.5 ps optimistic (table below, "first run").
  Both now come from figures of the flat database.
* ``write_timing_model`` writes one clock-to-output per output and one
  delay per combinational arc, the longest, and sets the SDC's derates
  aside while it writes. On a test netlist the model came out the same with
  no derate, with 0.95 early and late, and with 0.95 early and 1.05 late,
  so no setting of the derate gives an early model. The early figures are
  therefore measured on the flat database in the same session, after the
  model is written (below).
* The SDC's port budgets are switched off while it is read, as
  ``write_timing_model`` sets them aside anyway: the model it writes came
  out byte for byte the same at both corners. With the budgets in place,
  replacing one that is taken against a reference pin in the session made
  the next timing update stop on signal 11 (``enqueueRefPinInputDelays``).

Flat figures
~~~~~~~~~~~~

After the model is written, the session sets up the SDC's ``clk_core`` and
``clk_core_out`` again, without derate or uncertainty, gives every port of
the model's arcs a budget of 0 against the clock of its arc, lifts the
exceptions on those ports (``scan_out`` is untimed in function mode and
``rst_n`` bounded by a maximum delay) and measures on the flat database:

* each input to ``clk_core_out``: setup as the capture edge less the worst
  setup slack, hold as the worst hold slack with its sign turned, rise and
  fall (25 inputs, ``rst_n`` among them);
* each output on ``clk_core_out`` (607) and on a port clock (36): late
  clock-to-output as the capture edge less the worst setup slack, early as
  the worst hold slack, rise and fall;
* the combinational arc from ``apb_penable`` to ``apb_pslverr``: shortest
  and longest delay from the unclocked input.

These figures carry the credit for the clock path that ``clk_core_out``
shares with each port's flops, as the flat database gives it.
``finish_liberty.py`` sets each setup and hold arc to ``clk_core_out`` to
its figure, and moves each clock-to-output and combinational table so that
it gives the figure at the port's own load (its ``capacitance``), keeping
the tool's slope over the load. The late model takes the late figures on
``clk_core_out`` and keeps the tool's tables on the port clocks; there the
tool and the flat database agree within 0.5 ps at the port's load, or the
generator stops. The early model takes the early figures on every clock
and the shortest combinational delay, and keeps the late model's setup,
hold and transition tables.

The credit is the distance between the flat figures and the arcs moved by
the forwarded clock's delay as before (``finish_liberty.py`` prints it):

=================== ================= ================= =====================
credit (ps)         slow              fast              arcs
=================== ================= ================= =====================
egress inputs       10.10 to 20.54    5.32 to 13.13     48 setup, 48 hold
egress outputs      7.02 to 18.58     3.37 to 12.21     1,072 clock-to-output
occupancy           7.02 to 20.54     3.37 to 13.13     114 clock-to-output
``scan_out``        7.02 to 10.10     3.37 to 5.32      28 clock-to-output
``rst_n``           7.02              3.37              1 setup (recovery)
=================== ================= ================= =====================

The early clock-to-output lies below the late one by 12.7 to 150.4 ps on
the egress outputs, 8.0 to 28.8 ps on the occupancy and 12.7 to 32.9 ps on
the APB outputs at the slow corner (6.2 to 105.7 ps, 3.9 to 18.1 ps and
6.2 to 16.1 ps at the fast corner), and the shortest combinational delay
4.1 to 4.6 ps below the longest (2.3 to 2.4 ps).

Model check
~~~~~~~~~~~

The check reads the late model with ``read_liberty -max`` and the early one
with ``read_liberty -min`` in the model session, so setup is judged with
the late model and hold with the early one. Differences are model less flat
database, in ps; a negative one means the model is pessimistic:

=================== ==================== ================ ================ ================ ================
class               probe                slow, first run  slow, now        fast, first run  fast, now
                                         setup / hold     setup / hold     setup / hold     setup / hold
=================== ==================== ================ ================ ================ ================
MAC input           ``rx_data[0]``       0.00 / 0.00      0.00 / 0.00      0.00 / 0.00      0.00 / 0.00
egress input        ``eg0_req_valid``    -10.10 / -10.10  0.00 / 0.00      -5.32 / -5.32    0.00 / 0.00
egress output       ``eg0_rsp_data[0]``  -9.53 / +39.49   +0.57 / -0.52    -4.75 / +26.00   +0.57 / -0.54
occupancy output    ``occ_words[0]``     -16.26 / +32.06  +0.56 / -0.48    -10.51 / +18.64  +0.56 / -0.50
APB input           ``apb_paddr[0]``     0.00 / 0.00      0.00 / 0.00      0.00 / 0.00      0.00 / 0.00
APB output          ``apb_prdata[0]``    +0.86 / +13.01   +0.86 / -0.77    +0.84 / +6.04    +0.84 / -0.77
=================== ==================== ================ ================ ================ ================

::

   PASS model: 12 slacks within 5 ps of the flat database    (slow corner)
   PASS model: 12 slacks within 5 ps of the flat database    (fast corner)

What is left at the outputs, 0.5 to 0.9 ps, comes with the load: the
arcs give the flat figure at the port's own load, and the model adds the
10 fF through the driver's table, where the flat database has the routed
wire between the driver and the pin. The "first run" columns were measured again
here with the generator as it was, and equal those of the first run
(Checks, above) to the hundredth.

The models of both corners took 2 min 7 s with two jobs (1 min 39 s
without the flat figures); the slow corner's session, run once by hand
under ``/usr/bin/time``, took 2 min 2 s and 2.0 GB. The model check of
both corners took 1 min 57 s, as before.

What the tool does not do
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``write_timing_model`` writes no early arcs and takes no derate, so the
  early model comes from the flat database and not from the tool.
* It has no credit for a clock path shared between a clock inside the
  block and the pin that forwards it. The flat figures give the credit
  without derate only; no figure was taken with the block's derates.
* It makes arcs only to clocks that enter at a port (above).

Both models hold only rising-edge arcs, as every flop of the block takes
the rising edge; the generator stops on any other kind of arc to
``clk_core_out`` or any falling-edge clock-to-output.

Bad inputs of the model check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fast models against the slow corner fail, as before, and so does the
late model given as the early one, since hold at the outputs is then taken
from the late clock-to-output. A missing model fails before any session
starts::

   FAIL model: mac_input rx_data[0] setup differs by +20.94 ps; ... (fast models, slow corner)
   FAIL model: egress_output eg0_rsp_data[0] hold differs by +29.39 ps; occupancy_output
   occ_words[0] hold differs by +15.24 ps; apb_output apb_prdata[0] hold differs by +13.01 ps
   (late model given as the early one)
   FAIL model: build/h_model/handoff/kiensa_rde_slow_missing.lib not found

Commands
~~~~~~~~

From the checkout. The SPEF and SDC steps ran once; the model and check
steps ran once with the generator as it was ("first run" columns) and once
as it is now. After the last edits to comments of ``write_liberty.tcl``
the model step ran again (2 min 11 s) and wrote the four models and the
flat figures byte for byte as before. ``finish_liberty.py``, changed after
that in one error check, wrote the four models the same again when run by
hand on that step's files::

   make -f Makefile BUILD=build/pass1 HANDOFF_OUT=build/h_model/handoff HANDOFF_THREADS=2 -j2 \
     build/h_model/handoff/kiensa_rde_slow.spef build/h_model/handoff/kiensa_rde_fast.spef
   make -f Makefile BUILD=build/pass1 HANDOFF_OUT=build/h_model/handoff HANDOFF_THREADS=2 \
     build/h_model/handoff/kiensa_rde_func.sdc
   make -f Makefile BUILD=build/pass1 HANDOFF_OUT=build/h_model/handoff HANDOFF_THREADS=2 -j2 \
     build/h_model/handoff/kiensa_rde_slow.lib build/h_model/handoff/kiensa_rde_slow_early.lib \
     build/h_model/handoff/kiensa_rde_fast.lib build/h_model/handoff/kiensa_rde_fast_early.lib
   make -f Makefile BUILD=build/pass1 HANDOFF_OUT=build/h_model/handoff HANDOFF_THREADS=2 handoff-check-model

The bad inputs were run with the two model commands of ``handoff-cases``
by hand, as the rest of that rule needs views not built here. The new
models were not copied into ``handoff/``, and the shift mode still has no
model.

Bad inputs
----------

``make handoff-cases`` runs each check on a bad input, and each failed::

   FAIL pin_order: egress: position 20 from the west holds eg0_rsp_data[3] at x 195.036 um,
   where eg0_rsp_data[4] is expected
   FAIL lef: 1264 signal pins against 1265 port bits: 1 ports without a pin ['spare_in']
   FAIL netlist: netlist_name_clash.v: yosys (exit 1): ERROR: Cannot add cell `\fanout_0'
   because a signal with the same name was already created
   FAIL constraints/sdc_unmatched: 3 warnings reading the constraints (Warning 366 x1,
   Warning 363 x1, Warning 471 x1), first: Warning 366: sdc_unmatched.sdc line 3, port
   'rx_dat[0]' not found.
   FAIL model: mac_input rx_data[0] setup differs by +20.94 ps; ... (fast model against
   the slow corner)
   drop_map: header is ['Instance', 'Terminal', 'Layer', 'X', 'Y', 'Voltage'], not
   Instance,Terminal,Layer,X location,Y location,Voltage

Pictures and drop maps
----------------------

The three pictures in ``handoff/pictures/`` come from the routed database
and its GDS through KLayout's Python module (70 KB, 193 KB and 225 KB).
OpenROAD's ``save_image`` does not work on this machine without a display:
without ``-gui`` it stops on ``GUI-0077`` (signal 6), and with ``-gui`` on
Qt's offscreen platform it reports ``GUI-0078 Failed to write image``. No
voltage file of the sign-off ir
check exists for this pass, since the check could not run, so the drop map
generator was tried only on a synthetic file of 63 points
(``tests/cases/vdd_voltage_synthetic.csv``)::

   drop_map: VDD worst 11.867 mV (1.695% of 0.7 V) at cell_43 (292, 110), 63 points

Not checked
-----------

* The GDS is a copy of the flow's and has no check of its own here.
* No model was written for the shift mode, and no early model for hold.
* The timing model was probed on one port per class, six in all.
* The abstract was read by OpenROAD only, and no top-level route to its
  pins was tried.
* The netlist holds 11 RVT cells (clones from timing repair, such as
  ``INVx6_ASAP7_75t_R clone7218``), which the flow means never to place.
