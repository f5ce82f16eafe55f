Line rate and latency repair of the RTL
=======================================

Simulation found the engine below line rate for records of 48 to 56 bytes
in frames of four or more records, pads that need more ring reads than the
two ports give, and a FIFO-read-to-occupancy latency of up to 28 cycles
against 14. The testbench's line-rate phases were too short to show a
deficit of a few percent (32 frames, about 736 beats), so they read 100.
This record covers the tests, the RTL changes and what they measure. No
layout of the new RTL has been routed; a placement of part of it was made
to see its timing.

Tests first
-----------

* The line-rate phases at 52, 56, 60 and 64 bytes and the new frames of
  four and eight 48-byte records run back to back until the FIFO first
  overflows, then 4,000 beats more. Each figure is the share of frames
  not dropped as overflow from the first fill on, and is a goal of 100.
* The sustained throughput phases (one 48-byte record a frame, 1,024 and
  128-byte records over two rings) run the same way and print their
  records per frame and length in a ``RATE`` line.
* The ``egress`` run ends with frames of eight records, one for each ring,
  and fails on any ring-full or overflow drop.
* The latency bench has a ``mixed`` case (24 records of 48 bytes, then 4
  to 32 records of 16 bytes to ring 0 or ring 7, every tail after every
  tail) and builds at any ``LANES`` (``--lanes 1,3``).
* ``make bench-lanes LANES=3`` runs the testbench at ``LANES`` = 3.
* The reset synchronizer cell is modelled with level-sensitive set and
  reset, and the testbench powers on from a random start with the PLL
  off. With the old model the case failed on 8 of 40 seeds (``STATUS``
  read 2, ``occ_valid`` and ``req_ready`` high).

Causes and changes
------------------

* The six read credits did not cover the loop from a read to the
  scanner's pop. The reader now counts a returned credit in the cycle it
  arrives, which takes a cycle off the loop.
* The old reserve followed the pace of beats already popped, so the
  reader ran up to six beats ahead into slow beats. The reserve is gone.
  The FIFO keeps a copy of each entry's eop bit, and only the read of a
  packet's last beat is held until the estimated scan work ahead of it is
  five cycles or less. The estimate counts the record headers of each
  beat as it leaves the macro.
* The END slot took a cycle of its own after the last window. It now
  shares the last window's slot when no ring crosses a word boundary
  there.
* A packet cut mid-way by a full FIFO had already taken entries and
  scanner cycles. The writer now reads the frame's length from its first
  beat and takes the packet at its sop only when its beats and the
  reserve are free, so such packets are dropped whole.
* Not changed: the pad that closes each ring's partial word at every
  commit. A change that keeps the word open for the next packet was
  started and is not in the RTL.

Figures
-------

Testbench at ``LANES`` = 1 (``signoff run --only bench``), share of
frames kept after the FIFO's first fill, in percent.

============== ============= ================ ==============
phase          ``f8af32c``   reader, writer   with END slot
============== ============= ================ ==============
27 x 52 B      96.30         100              100
25 x 56 B      92.02         98.94            100
4 x 60 B       96.27         100              100
4 x 64 B       96.28         100              100
4 x 48 B       67.79         89.30            100
8 x 48 B       78.79         93.50            100
1 x 48 B       67.77         89.31            89.34
3 x 48 B       n/a           100              91.17
============== ============= ================ ==============

The last column is the RTL of ``fc5dab8``. At ``LANES`` = 3 (``make
bench-lanes LANES=3``) the 52 to 64-byte phases and frames of one to four
16-byte records read 100 there, and eight 16-byte records a frame 67.77.

Two shapes fell with the END-slot change: three 48-byte records a frame
from 100 to 91.17 at ``LANES`` = 1, and eight 16-byte records a frame
from 100 to about 68 at ``LANES`` = 3. A trace of the second shows the
reader still holding a packet's last beat while the scanner queue is
empty, because beats in flight count at the worst-case estimate. The
scanner then starves, and the measured pace rises and holds reads
longer. Holding only while the queue has work lifted eight 16-byte
records to 81.4% in a scratch trial and left three 48-byte records
unchanged, so that is not the mend. The hold's estimate is open.

Pad test, frames of eight records one for each ring: at ``LANES`` = 1,
46 of 574 frames lost as ring full; at ``LANES`` = 3, 476 of 1,486 lost
as overflow. It fails, and is listed.

Latency bench, worst count from the FIFO read of a packet's last beat to
``occ_words``, in cycles (limit 14).

========= ============= ============= ============= =============
case      before, L = 1 before, L = 3 after, L = 1  after, L = 3
========= ============= ============= ============= =============
idle      12            12            11            11
held16    12            12            11            11
linerate  12            12            11            11
p1        14            14            12            12
mixed     28            17            13            14
========= ============= ============= ============= =============

Timing
------

A placement of the reader and writer changes (before the END slot, flow of
``a7fc8a3``, 88 minutes at 6 threads) missed setup by 150.0 ps, TNS
-2.17 ns, at the reader's work estimate::

   u_fifo_rd.in_flight[3]_reg/D (SDFHx1_ASAP7_75t_L)  907.48 1057.47 -150.00 (VIOLATED)

The estimate sums five per-beat counts and selects the eop flag by the
read pointer in one cycle. It needs a register stage before the layout.
The writer's sop decision met with 164.5 ps to spare on ``rx_clk``.

Not run
-------

No clock tree, route or sign-off of the new RTL. Crossings, gate-level
simulation, mutants and equivalence have not run on it. ``LANES`` = 2 was
not run.
