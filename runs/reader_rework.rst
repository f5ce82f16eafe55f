FIFO reader rework
==================

The reader of the line-rate and latency repair held a packet's last beat on
an estimate of the scan work ahead, and had two faults. Its estimate was
decoded from the macro output and summed in one cycle, which missed setup
by 150.0 ps at placement, and it counted a beat still in the macro as the
worst case, which starved the scanner on short frames. This record covers
the new reader and what it measures. Nothing of it has been placed.

Causes and changes
------------------

* The worst case for a beat in the macro made the work ahead look larger
  than it was, so a last beat waited while the scanner ran dry. The writer
  now counts each beat's windows as it writes the entry, and a copy of the
  count is kept beside the copy of the eop bit, so every beat read carries
  its own estimate.
* A full beat windowed with no beat behind it takes more windows than it
  would with one, because its windows stop at its end. Such beats raised
  the pace floor, which held reads longer and starved the scanner further.
  At ``LANES`` = 3 the egress run stayed in this state for its whole pad
  phase. Such beats are now left out of the pace and set its floor back to
  one window.
* Counts from headers alone miss long records in one ring. A middle beat
  whose headers all name the ring of the record running into it, after a
  beat of the same kind, now counts two windows.
* Timing. The macro output goes only to the read register. The hold test
  is registered a cycle ahead for every stored count, the flag copies are
  looked up through a one-hot copy of the read pointer, and the banks are
  read whenever an entry is ready, so the hold stays off the macro pins.
  The flag copies have one enable per entry, which also lets the
  four-state check build again (the indexed write elaborated to a bitwise
  mux that Icarus cannot build).

Figures
-------

Testbench at ``LANES`` = 1 (``signoff run signoff/kiensa_rde.toml --only
bench``) and at ``LANES`` = 3 (``tests/bench/lanes.sh --lanes 3``), share
of frames kept from overflow after the FIFO's first fill, in percent. The
first column is ``6e7cb86``.

====================================== ========= =========
phase                                  before    after
====================================== ========= =========
1 x 48 B, ``LANES`` = 1                89.34     100
3 x 48 B, ``LANES`` = 1                91.17     100
52 to 64 B, 4 and 8 x 48 B, L = 1      100       100
1 KB, ``LANES`` = 1                    70.48     70.48
11 x 128 B, ``LANES`` = 1              90.32     90.32
2 x 128 B, ``LANES`` = 1               95.45     95.45
8 x 16 B, ``LANES`` = 3                67.77     100
1 to 4 x 16 B, 52 to 64 B, L = 3       100       100
====================================== ========= =========

Eight 16-byte records a frame at ``LANES`` = 3 now lose 279 of 1,335
frames as ring full, none as overflow, in the midsize run and in the pad
test of the egress run (476 of 1,486 lost as overflow before). The pad
test still fails at both lane counts::

   RATE pads_8x48b: 8 records of 48 bytes a frame over 8 rings, 4018 beats, 4018 after the first fill; 574 frames, 0 overflow, 46 ring full
   RATE pads_8x16b: 8 records of 16 bytes a frame over 8 rings, 4005 beats, 4005 after the first fill; 1335 frames, 0 overflow, 279 ring full

Latency bench (``tests/latency/run.sh --lanes 1,3``), worst count in
cycles, limit 14.

========= ============= ============= ============= =============
case      before, L = 1 before, L = 3 after, L = 1  after, L = 3
========= ============= ============= ============= =============
idle      11            11            11            11
held16    11            11            11            12
linerate  11            11            11            12
p1        12            12            12            12
mixed     13            14            13            14
========= ============= ============= ============= =============

A copy of the latency bench with a random mix (80 bursts of one to four
frames of 16 to 1,024-byte records, one ring or many, four seeds, every
ring measured) shows how often the bound is missed outside the bench's
cases, in packets:

================= ============== ============== ============== ==============
over 14 cycles    before, L = 1  before, L = 3  after, L = 1   after, L = 3
================= ============== ============== ============== ==============
packets           49 of 1,922    87 of 1,922    14 of 1,922    13 of 1,922
worst             17             17             15             16
================= ============== ============== ============== ==============

Without the count of two for beats that go whole to one ring, the same mix
gave 195 packets over 14 at ``LANES`` = 1, most of them records of 128 bytes
or more in one ring. Counting two for every such beat, the first of a run
included, gave none over 14 but took frames of two 128-byte records over two
rings to 83.92% and of eleven to 87.70%, because the exact count then reads
the last beat too late for it to join the window before it.

Synthesis alone (``make synth``), timed in OpenSTA at SS with the flow
constraints and no wires, worst setup slack in ps.

================================== ========== =========
end point                          before     after
================================== ========== =========
reader registers, ``clk_core``     -208.1     +185.1
bank read pins                     -68.1      +533.2
macro output to read register      n/a        +654.9
entry copies, ``rx_clk``           +49.3      +347.5
================================== ========== =========

The worst reader end point is now ``u_fifo_rd.over_stay_reg``, from the
queue copy's pop slot through the head's windows and the comparison. Before,
``u_fifo_rd.credits[1]_reg`` and ``u_fifo_rd.in_flight[3]_reg`` (-161.9 ps)
were the worst, through the header decode on the macro output. Figures
without wires are no placement figure. The old reader's -161.9 ps compares
with its -150.0 ps at placement. Synthesis gives 126,928 cells against
125,462 before, most of the difference in the 64 flops of the one-hot
pointer, the 128 flops of the count copy and the writer's header decode.

Not run
-------

No placement, route or sign-off of the new RTL, so its timing with wires
is not known. Crossings, gate-level simulation, mutants, coverage and
equivalence have not run on it, and the first three cannot pass while the
pad test fails. ``LANES`` = 2 was not run.
