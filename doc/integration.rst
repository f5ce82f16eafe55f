KIENSA-RDE integration
======================

``kiensa_rde`` is a hard block of 375.84 x 187.92 um in ASAP7, one level,
with its own PLL in the south-west corner on separate VDDA and VSSA supplies.
The MAC enters on the west half of the north edge, the two egress pull
ports, the occupancy vector and the forwarded core clock leave on the east
half, APB and ``rst_n`` sit on the west edge, and the PLL reference and the
test pins on the south edge. These notes give what the chip needs to place,
power, clock, constrain and verify the block. What the ports do is in the
interface notes, and the formats and internals in the specification.

The views and the figures below come from the routed database of the sixth
pass, the release database, which ``make signoff`` rebuilt in a clean
checkout of commit ``6b36490``. It is signed off: every check of the
sign-off command passes on it, release 1.0. ``make handoff`` writes the
views again from the same database.

Ports by interface
------------------

Budgets are the external delays of the block's SDC, maximum and minimum.
Each is counted from the clock edge at the block register nearest to that
clock's mean arrival, and the integration SDC names that register. In the
block's constraints every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 10 fF.

=================== ============================================== ===== ================ ===================
interface           ports                                          dir   clock            budget max / min
=================== ============================================== ===== ================ ===================
MAC ingress         ``rx_valid``, ``rx_sop``, ``rx_eop``,          in    ``rx_clk``       576 ps / 0
                    ``rx_err``, ``rx_empty[5:0]``,
                    ``rx_data[511:0]``
egress request      ``egP_req_valid``, ``egP_req_ring[2:0]``,      in    ``clk_core_out`` 480 ps / 0
and ready           ``egP_req_words[6:0]``, ``egP_rsp_ready``
egress response     ``egP_req_ready``, ``egP_rsp_valid``,          out   ``clk_core_out`` 480 ps / 0
                    ``egP_rsp_data[255:0]``, ``egP_rsp_sop[7:0]``,
                    ``egP_rsp_last``, ``egP_rsp_none``
occupancy           ``occ_words[55:0]``, ``occ_valid``             out   ``clk_core_out`` 384 ps / 0
APB                 ``apb_psel``, ``apb_penable``, ``apb_pwrite``, in    ``apb_pclk``     4,500 ps / 0
                    ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
                    ``apb_pstrb[3:0]``
APB                 ``apb_prdata[31:0]``, ``apb_pready``,          out   ``apb_pclk``     4,500 ps / 0
                    ``apb_pslverr``
reset               ``rst_n``                                      in    none             960 ps to the reset
                                                                                          synchronizers, no hold
PLL reference       ``pll_ref_clk``                                in    its own clock    feeds only the PLL
test                ``scan_clk``, ``scan_en``, ``test_mode``,      in    ``scan_clk``     shift mode only,
                    ``scan_in[15:0]``                                                     held at 0 in function
test                ``scan_out[15:0]``                             out   ``scan_clk``     shift mode only
=================== ============================================== ===== ================ ===================

P is 0 or 1. The pins lie on M5 and M7 along the north and south edges and
on M4 and M6 along the west edge, 0.192 um deep. On the release database
the ingress pins run from x = 2.172 um (``rx_clk``, then the controls, then
``rx_data[0]`` to ``rx_data[511]``) to 186.732 um, and the egress pins from
189.084 um to 373.712 um in the handler cluster's order, with
``clk_core_out`` at 281.552 um among the occupancy pins.

Clocks
------

All functional clocks are asynchronous to one another. Every crossing
inside the block passes a synchronizer, a Gray pointer, a counter snapshot
or a static setting and is bounded to 960 ps, so the chip needs no timing
between these clocks.

================= ========= ========================== =======================
clock             period    source                     uncertainty setup / hold
================= ========= ========================== =======================
``clk_core``      0.960 ns  PLL output, inside         29 ps / 10 ps
``clk_core_out``  0.960 ns  ``clk_core``, forwarded    29 ps / 10 ps
``rx_clk``        1.280 ns  MAC, north edge            38.4 ps / 10 ps
``apb_pclk``      10 ns     west edge                  300 ps / 10 ps
``pll_ref_clk``   6.4 ns    south edge                 192 ps / 10 ps
``scan_clk``      10 ns     south edge, shift only     300 ps / 10 ps
================= ========= ========================== =======================

The block's constraints derate cells and nets by 0.95 early and 1.05 late,
and the SRAM macros by 0.90 and 1.10 because they have a typical view only.

Forwarded clock
~~~~~~~~~~~~~~~

``clk_core_out`` is ``clk_core`` divided by 1. It is driven from the leaf
branch of the egress output flops, so that its edge at the pin lies within
30 ps of theirs, and the egress and occupancy ports are timed to it. The
handler cluster therefore captures the egress responses and occupancy, and
launches its requests, on ``clk_core_out``. In the block's SDC the same
budgets are taken against ``clk_core`` at the reference register. On the
release database the core registers' mean clock arrival is 412.5 ps after
the PLL output at the slow corner, with the SDC's derate.

On the release database the rising edge of the forwarded clock reaches its
pin 409.8 ps (late) and 398.5 ps (early) after the PLL output at the slow
corner with 10 fF on the pin and no derate, and 283.0 ps and 276.1 ps at
the fast corner. The budgets assume that 10 fF, so the chip's load on
``clk_core_out`` must stay near it. The arrival without the load was not
measured on the release database.

Resets
------

``rst_n`` is asynchronous and active low. It must stay low for at least
40 ns, four ``apb_pclk`` cycles. Each clock domain has its own reset
synchronizer, asserted at once and released after two edges of its clock.

==================== =============================================== ==========================================
reset                asserted by                                     effect
==================== =============================================== ==========================================
``rst_n``            the port                                        everything, registers and counters
                                                                     included; ``CTRL.PLL_EN`` returns to 0
core reset           ``rst_n``, PLL lock low, ``CTRL.PLL_EN`` at 0,  FIFO, pipeline and rings emptied, egress
                     ``CTRL.CORE_RESET`` at 1                        requests cancelled; registers and counters
                                                                     keep their values
==================== =============================================== ==========================================

After ``rst_n`` rises the resets are released in this order:

#. The APB and ``rx_clk`` domains leave reset after two edges of their
   own clocks, and ``apb_pready`` rises. Registers can be read and written
   at zero wait states from here on, before the PLL runs. Sops that arrive
   before the core is up are dropped and counted in ``DROP_IDLE``.
#. Once ``CTRL.PLL_EN`` is set and the PLL locks, the core reset request
   ends. The writer's release in ``rx_clk`` comes back through a
   synchronizer, and only then does the core domain leave reset, so that
   both FIFO pointers start from 0 together. ``rx_clk`` must therefore run
   for the core to leave reset.
#. ``STATUS.CORE_UP``, ``occ_valid`` and ``egP_req_ready`` rise.

``occ_valid`` falls at once whenever the core reset is asserted. A core
reset through ``CTRL.CORE_RESET`` lasts at least one APB write (20 ns).
With ``test_mode`` at 1 every domain's reset comes straight from ``rst_n``
and lock is ignored.

PLL start-up over APB
---------------------

The PLL multiplies ``pll_ref_clk`` by ``FB_DIV / REF_DIV``. The reset values
20 and 3 give 1.0417 GHz (960 ps) from 156.25 MHz. The PLL settings and
``UDP_PORT`` are static, so they are written before the PLL and the engine
are enabled.

==== ===================================== ==========================================
step access                                note
==== ===================================== ==========================================
1    write ``PLL_CFG`` (0x008)             ``FB_DIV`` in 6:0, ``REF_DIV`` in 11:8; only
                                           while ``CTRL.PLL_EN`` is 0; skip for 20 and 3
2    write ``UDP_PORT`` (0x010)            only while ``CTRL.ENABLE`` is 0; reset 0x4B52
3    write ``CTRL`` (0x004) = 0x2          ``PLL_EN`` at 1, ``ENABLE`` at 0
4    read ``STATUS`` (0x00C) until 0x3     ``LOCK`` (bit 0) and ``CORE_UP`` (bit 1);
                                           ``rx_clk`` must run
5    write ``CTRL`` (0x004) = 0x3          ``ENABLE`` at 1, ingress taken from the next sop
==== ===================================== ==========================================

To change the PLL settings later, ``PLL_EN`` is cleared first, which asserts
the core reset and empties the FIFO and the rings. A new ``UDP_PORT`` is
written at least 1 us after ``ENABLE`` fell.

Supplies and bumps
------------------

VDD and VSS come from a bump array 50 um apart for each rail, each bump a
16 um pad whose footprint on the M9 straps is a power source. VDDA and VSSA
come from two bumps above the PLL through an M8 and M9 patch, and no core
strap crosses the PLL or its 4 um halo. The abstract gives each supply as
M9 pins.

====== =================== ============================================== ===============
net    feeds               M9 pins in the abstract (release database)     static drop limit
====== =================== ============================================== ===============
VDD    cells, SRAM macros  67 straps 1.6 um wide, centred at x = 2.776    3%
                           + 5.556i um, y 2.151 to 185.769 um. The
                           seven centred at 36.112 um or less start at
                           y = 32.16 um.
VSS    cells, SRAM macros  67 straps 1.6 um wide, centred at x = 5.554    3%
                           + 5.556i um, y 2.151 to 185.769 um. The six
                           centred at 33.334 um or less start at
                           y = 32.16 um.
VDDA   PLL                 4 um strap, x 5.66 to 9.66 um, y 2.16 to       2%
                           31.16 um
VSSA   PLL                 4 um strap, x 24.66 to 28.66 um, y 2.16 to     2%
                           31.16 um
====== =================== ============================================== ===============

Each rail's straps repeat every 5.556 um (50/9 um), so a VDD strap lies
under every VDD bump column and a VSS strap under every VSS column.

For IR analysis each ring macro draws 4 mW, each FIFO macro 1.5 mW and the
PLL 3 mW on VDDA, on top of the macros' own Liberty power. The sixth
pass's sign-off read a static drop of 1.69% on VDD (11.8 mV at a clock
buffer above the ring block), 1.60% on VSS, 0.196% on VDDA and 0.27% on
VSSA, with the bumps described above as the only sources. The drop maps
in ``handoff/pictures/`` (``drop_vdd.png``, ``drop_vdda.png``) are drawn
from that run's voltage files by ``make handoff-drop-maps``.

.. image:: ../handoff/pictures/corner_pll.png

South-west corner of the release database (``flow/handoff/picture_corner.py``):
the PLL stand-in and its halo, clipped by the die edge on the west and
south, with the VDDA (orange) and VSSA (green) patch on M8 and M9, the core
VDD and VSS straps stopping at the halo, and the bumps of the power source
list.

Views
-----

Every view is written from the routed database by ``make handoff``. The
small ones are kept in ``handoff/`` and renewed by ``make handoff-update``.
Each committed view names its generator in its first line.

============================ ======================================= ========== ============================================
view                         generator                               committed  check on the release database
============================ ======================================= ========== ============================================
abstract ``kiensa_rde.lef``  ``write_lef.tcl``, ``abstract_lef.py``  yes        pass: 1,264 signal pins for 1,264 port bits,
                                                                                four supply pins, read beside the kit's
                                                                                technology LEF
``kiensa_rde_slow.lib``,     ``write_liberty.tcl``,                  yes        pass at both corners: every probe within
``kiensa_rde_fast.lib`` and  ``finish_liberty.py``                              1.0 ps of the flat database, see below
the early models
``kiensa_rde_*_early.lib``
``kiensa_rde_func.sdc``,     ``write_sdc.tcl``                       yes        pass in both modes: no object unmatched and
``kiensa_rde_shift.sdc``                                                        no warning from the netlist, the parasitics
                                                                                or the constraints
netlist ``kiensa_rde.v`` and ``write_netlist.tcl``                   no         pass: Yosys reads 136,026 cells from
``kiensa_rde_physical.v``                                                       ``kiensa_rde.v`` and 349,740 from
                                                                                ``kiensa_rde_physical.v``, and Verilator
                                                                                lints both clean apart from 2,352 open
                                                                                cell outputs
``kiensa_rde_slow.spef``,    ``write_spef.tcl``                      no         pass: every driver with a load annotated
``kiensa_rde_fast.spef``                                                        (2,424 drivers of nets without a load have
                                                                                none)
``kiensa_rde.gds``           copy of the final GDS                   no         none of its own; sign-off DRC and LVS
pin tables                   ``pin_table.tcl``                       no         pass: 523 ingress pins in MAC byte order,
                                                                                618 egress pins as the pin order file
                                                                                lists them
============================ ======================================= ========== ============================================

The generators are in ``flow/handoff/`` and the checks in
``tests/handoff/``. Three pictures of the release database are kept in
``handoff/pictures/``: the south-west corner above, the whole routed layout
with every layer (``picture_layout.py``, from the GDS) and the clock trees
over the placement (``picture_clock.py``). Notes on each view:

* The abstract covers M1 to M7 over the whole die, less a cut around each
  signal pin as wide as the layer's largest spacing, and gives the M8 and
  M9 supply mesh as drawn, less the M9 supply pins. ``write_abstract_lef``
  itself writes either the drawn shape of every layer (45,879 rectangles
  on the release database, implant layers included) or one rectangle per
  layer over all shapes, which also covers the pins. The second form was
  not written from the release database. The tool gives every pin
  ``USE SIGNAL``, so the five clock pins are marked ``USE CLOCK``
  afterwards. It writes no antenna data (ASAP7 has no antenna
  rules) and no symmetry.
* The Liberty models are written in one session per corner, with only that
  corner's kit Liberty, the SRAM Liberty and the PLL view of that corner,
  the function mode SDC and the routed parasitics. Each corner has a late
  model and an early one. The SDC's port driver, load and budgets are
  switched off while it is read, because ``write_timing_model`` counts the
  driver's delay into every input arc and kept the 10 fF load in every
  clock-to-output.
* The two SPEF files differ only in their date line, because ASAP7 ships
  one set of extraction rules. They equal the flow's own final SPEF.
* The integration SDCs are the mode SDCs with the reference register of
  each budget written out by name (``u_fifo_wr.in_data[322]_reg`` for
  ``rx_clk``, ``g_ring[2].u_ring.mark_store[498]_reg`` for ``clk_core``,
  ``u_snap_core.dst_data[167]_reg`` for ``apb_pclk`` and
  ``g_ring[1].u_ring.mark_store[231]_reg`` for ``scan_clk`` on the release
  database), so that they read without the sign-off procedure that picks it.

What the timing model leaves out
--------------------------------

Each corner has two models of the same cell ``kiensa_rde``: the late one
for setup and the early one for hold. Both are read for the corner, the
late one with ``-max`` and the early one with ``-min``::

   read_liberty -max kiensa_rde_slow.lib
   read_liberty -min kiensa_rde_slow_early.lib

and the fast pair, ``kiensa_rde_fast.lib`` and ``kiensa_rde_fast_early.lib``,
the same way in the fast corner's own scene. Read alone, the late model
makes hold at the outputs optimistic by the spread between the longest and
the shortest path to each output (up to 211 ps at the slow corner on the
release database).

The early model differs from the late one in its clock-to-output and
combinational delays only. ``write_timing_model`` writes the late ones
alone, so the early ones, and every arc to ``clk_core_out``, are measured on
the flat database in the session that writes the model. The arcs to
``clk_core_out`` therefore carry the credit for the clock path that the
forwarded clock shares with each port's flops. On the release database
this credit is 1.2 to 10.3 ps at the slow corner and 1.2 to 6.4 ps at the
fast one.

The models were timed against the flat release database at both corners,
with the same port budgets and clocks at the pins and no derate,
uncertainty or driver, setup with the late model and hold with the early
one. The limit is 5 ps, half the hold uncertainty and about 0.5% of the
core period.

================= ==================== ======================== ========================
class             probe                setup, model - flat      hold, model - flat
                                       slow / fast (ps)         slow / fast (ps)
================= ==================== ======================== ========================
MAC input         ``rx_data[0]``       0.00 / 0.00              0.00 / 0.00
egress input      ``eg0_req_valid``    0.00 / 0.00              0.00 / 0.00
egress output     ``eg0_rsp_data[0]``  +0.60 / +0.60            -0.52 / -0.54
occupancy output  ``occ_words[0]``     +1.00 / +0.97            -0.88 / -0.88
APB input         ``apb_paddr[0]``     0.00 / 0.00              0.00 / 0.00
APB output        ``apb_prdata[0]``    +0.56 / +0.57            -0.50 / -0.51
================= ==================== ======================== ========================

A negative difference means the model is pessimistic. One port per class
was probed. The model leaves out:

* Derates and uncertainty, which the chip's SDC adds. The arcs are figures
  without derate. A derate on the model scales each arc whole, the clock
  path inside the block included, and gives no credit for the shared clock
  path under derate; how this compares with the flat database under the
  block's derates was not measured.
* The wire between each output's driver and its pin. The chip's load is
  added through the driver's table, which left 0.5 to 1.0 ps at 10 fF on
  the probes of the release database.
* Early slews. The early model keeps the late model's output transitions.
* The forwarded clock's drive. ``clk_core_out`` has no arc, its delay is
  taken with 10 fF on the pin, and the chip defines its clock on the
  model's ``clk_core_out`` pin (``create_clock -period 960``). The credit
  for the shared clock path holds only with that clock.
* The port driver, which the chip's own netlist brings.
* The asynchronous reset. ``rst_n`` gets setup arcs to ``apb_pclk``,
  ``rx_clk`` and ``clk_core_out`` from the recovery checks of the reset
  synchronizers, where the block's SDC bounds it to 960 ps instead. The
  chip's SDC must give ``rst_n`` that bound and no clock.
* Exceptions. The model has arcs on ``scan_out`` to ``clk_core_out`` that
  the function mode SDC leaves untimed, and none for the shift mode.
* ``pll_ref_clk``, which has no arc into the block, and
  ``apb_pwdata[31:16]`` and ``apb_pstrb[3:2]``, which reach no register.
* Internal paths and crossings, which are the block's own sign-off.

Each model holds one combinational arc, from ``apb_penable`` to
``apb_pslverr``, with the longest delay in the late model and the shortest
in the early one. OpenSTA reads the arcs that name the ``clk_core_out``
output as their clock with one warning each (STA-1212, 656 arcs a model).

Scan chains and shift
---------------------

The block is full scan in 16 chains, stitched by placement. Chain ends are
on the south edge in pairs (``scan_in[k]`` beside ``scan_out[k]``).

=========== ============== =======================================
chains      clock          scan flops on the release database
=========== ============== =======================================
0           ``apb_pclk``   361
1           ``rx_clk``     676
2 to 15     ``clk_core``   1,580 or 1,581 each, 22,130 in all
=========== ============== =======================================

In shift mode ``test_mode`` and ``scan_en`` are at 1, every domain runs on
``scan_clk`` (10 ns) and the PLL reference is held low. Every data port,
``rst_n`` and the chain ends take 4,000 ps / 0 against ``scan_clk`` at its
reference register. ``clk_core_out`` carries ``scan_clk`` itself and has a
written false path in shift: the tester samples nothing on it. For
capture, ``scan_en`` returns to 0 with ``test_mode`` still at 1, so resets
come straight from ``rst_n`` and lock is ignored. In function the tester
ties ``scan_clk`` and ``scan_in`` low, and ``test_mode`` and ``scan_en``
are at 0.

Throughput limits
-----------------

The block takes the MAC's 48 bytes per core cycle for records of 48 to 64
bytes that go to at least two rings. These cases fall below line rate and
are stated limits:

* Records longer than 64 bytes run at 32 bytes per cycle per ring. The
  FIFO keeps a back-to-back burst of five frames of two 1 KB records
  (10.5 KB) whole, and refuses the next frame whole at its sop.
* Two handlers drained at line rate at once exceed the rings' single macro
  ports, so line rate over two handlers holds only for bursts that fit the
  rings.
* Frames are at most 9,216 bytes, and a packet that brings one ring more
  than 64 ring words (2 KB) is always dropped as ring full. An empty ring
  (``occ_words`` at 0, every granted word read, no earlier packet for it
  still in the engine) takes a packet with 2 KB of records for it whole,
  because the packet starts at dword 0 of a word, also right behind a
  dropped packet.
* A 2 KB packet is dropped as ring full when it continues a word left open
  by the packet before it. It can also be dropped when it follows another
  packet for its ring back to back, because a ring's reads of full words
  wait for its writes and the earlier packet's full words stay unread while
  the long records are written. A partly filled last word is read beside
  the writes. The packet after a dropped one starts at dword 0.
* A lock loss or a core reset loses the contents of the FIFO and the
  rings, uncounted.
