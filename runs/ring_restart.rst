Ring restart after a close
==========================

A packet with two 1 KB records for an empty ring was dropped as ring full
whenever the ring's last record had ended at dword 1 to 7 of its word. The
grant that read the open word closed it, and the next packet started behind
a leading pad over the closed word's positions, so its 512 dwords spanned 65
ring words. A dropped packet moved the ring by 512 dwords, 0 modulo 8, and
every later try met the same pad. The specification's Known limits said
that only a packet of more than 64 ring words is dropped so.

The leading pad existed because the scanner rotates dwords by the ring's
fill before it hears of the close: slots already rotated by the old fill
may still be on their way to the ring.

Change
------

The ring now starts again at dword 0 after a close or a discard whenever
no slot rotated by the old fill can reach it after the event. The
specification's Pad section gives the rule. In short:

* The ring flags a close to the scanner in the cycle after the grant when
  its staging register holds no dwords of a packet in progress.
* The scanner clears the ring's fill when that flag comes and its slots of
  the grant's cycle and the two before sent the ring nothing, or when
  packet control reports a discard and the slot behind the END sent the
  ring nothing.
* The restart rides with the next slot through packet control and the
  crossbar. The ring then drops the leading pad and sets its fill to 0,
  and packet control's copy of the fill follows.

In every other case the leading pad stays as before, so no dword changes
its position. A packet whose first window for a ring comes when the ring's
occupancy is 0 and no earlier packet is on its way to it starts at dword 0.

The change adds 56 flops at any ``LANES``: 24 in the scanner (two cycles of
slot history and the restart register), 8 in packet control, 8 in the two
crossbars and 2 in each ring. The ring's flag reaches the scanner from a
flop, as the close already reaches packet control, and the scanner uses it
only on the fill ahead of its pattern select. In the ring the restart
changes only the staging selects, not the write decision or the grant
compare.

Figures
-------

The testbench's egress run opens with the defect's case at every dword
position 0 to 7, and its model takes the new rule. Signoff bench at
``LANES`` = 1 (``signoff run signoff/kiensa_rde.toml --only
lock,design,bench -j 3``), "before" on the RTL of ``55b8b71`` with its own
bench, "after" on this RTL with the new bench:

================================== ============= =============
measure                            before        after
================================== ============= =============
bench runs passed                  12 of 12      11 of 12 (1)
``line_rate`` figures              all as after  unchanged
``bench_cycles``                   7,757         7,758
pads_8x48b, ring full              0 of 574      0 of 574
2 KB after a close, ring full      n/a (2)       0 of 24
================================== ============= =============

(1) The overflow run's burst test belongs to the FIFO writer and fails on
both RTLs: 4 of 5 frames kept, the fourth counted as an overflow. With the
writer's pace test merged (``runs/fifo_pace.rst``) every run passes at
``LANES`` 1 and 3, and the mutant and coverage runs pass as well.

(2) A probe of the same case on the old RTL dropped both packets at every
position 1 to 7, at ``LANES`` 1 and 3, and took them at position 0. On the
new RTL it took all 32, each with ``occ_words`` at 64 and no leading pad.

Random traffic probes of 400 packets each (records of 16 to 1,024 bytes,
one in ten with a bad record, ring-full drops, random requests on both
ports), checked word by word against the committed records, passed at
``LANES`` 1 and 3 for three seeds. Leading pads fell from about 50 to
between 1 and 14 a ring, with 56 to 77 restarts a ring.

At ``LANES`` = 3 (``tests/bench/lanes.sh --lanes 3``) the same 11 of 12 runs
pass, the defect's case and pads_8x16b included (0 ring full of 1,335
frames), and the overflow run fails as at ``LANES`` = 1. The latency bench
(``tests/latency/run.sh --lanes 1,3``) gives the specification's figures, 11
to 13 cycles at ``LANES`` = 1 and 11 to 14 at ``LANES`` = 3, and the
four-state check (``make xcheck``) passes.

Not run
-------

Synthesis, placement and timing of the new logic, so its slack is not
known. Gate-level simulation, mutants, coverage and equivalence did not
run. The probes were throwaway benches and are not kept.
