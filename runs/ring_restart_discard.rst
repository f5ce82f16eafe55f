Ring restart after a discard
============================

A packet with 2 KB of records for an empty ring was dropped as ring full
when it came right behind a discarded packet whose dwords for that ring had
ended at dword 1 to 7 of a word. Every later 2 KB packet for the ring met
the same drop, because such a packet moves the fill by 512 dwords (0 modulo
8) and its own discard left the position as it found it.

The scanner restarted a ring after a discard only when the slot on its
output in the cycle that ``pk_end`` and ``pk_commit`` came back had no lane
to that ring (``pk_end & ~pk_commit & ~sent``). With frames back to back
and beats waiting in the FIFO, that slot is the next packet's first window
for the ring, so the restart was lost. The next packet then started behind
a leading pad of the old fill, spanned 65 ring words and was dropped.

Change
------

Packet control's END registers hold the discard in exactly the cycle that
the slot behind the END sits on ``sc_*``, and the lanes rotate that slot in
the same cycle. We therefore restart the ring before that slot instead of
after it.

* The scanner restarts every ring that a discard reached, whatever the slot
  holds, and counts the fill after the slot from 0 plus the slot's own
  dwords. The close keeps its three-slot rule.
* Each lane gets a second rotation, ``sc_lane_rot0``, registered beside
  ``sc_lane_rot``. It holds only the dwords of earlier lanes to the same
  ring in the slot. The lane takes it when ``pk_end`` is high and
  ``pk_commit`` low for its ring, and the start mark follows.
* Packet control counts that slot from a fill of 0 and sends ``pk_restart``
  with it, so the restart reaches the ring with the slot's dwords. The
  scanner's ``sc_restart`` now carries the close alone.
* The ring no longer writes a leading pad at a discard. The restart always
  follows in the next cycle and drops the staging dwords, so the pad was
  never read.

In ``rde_scanner.sv`` the change touches lines 34, 264 to 273, 285 to 287,
301 to 302, 601, 612 to 620, 628 to 631, 850, 860 and 866 of ``d909dec``
(the RING RESTARTS and RING FILLS sections, the port list, the lane chain
and the slot register). Lines 612 to 620 and 628 to 630 are realigned
only. The restart path in ``rde_lane.sv``, ``rde_pktctl.sv``,
``rde_ring.sv`` and ``kiensa_rde.sv`` makes up the rest.

Figures
-------

A throwaway probe ran the case at ``LANES`` 1 and 3 for fills p of 0 to 7.
Ring 3 is emptied behind a 32-byte record, and both ports request it with a
count of 64 whenever its ``occ_words`` is above 0. Frame D has one record of
4 x (8 + p) bytes, with ``rx_err`` on its last beat (a) or without (b).
Frames K1 to K4, each of two 1 KB records for ring 3, follow D with no idle
cycle. "Before" is the RTL of ``3f7a37b``, "after" that of ``395317c``. Both
lane counts gave the same outcomes. Occupancy reached 64 with every packet
taken, no read word opened with a leading pad, and every 1 KB record read
started at dword 0.

=========== ========== ================================== ==================================
case        p          before                             after
=========== ========== ================================== ==================================
(a) MAC err 0          K1, K4 taken                       K1, K4 taken
(a) MAC err 1 to 7     K1 to K4 ring full                 K1, K4 taken
(b) good    0          K2 taken                           K2 taken
(b) good    1 to 7     K1 to K4 ring full                 K3 taken
=========== ========== ================================== ==================================

In (a) K2 and K3 find K1's 64 words unread and are dropped. In (b) K1
continues D's open word and needs 65 words. K2 then starts at dword 0 but
is dropped as well. D's open word, locked while K1 filled it, is written
back at K1's discard and cannot be read while K2 writes a word every cycle,
so K2 needs 65 words of room. K3 finds the ring empty. The case therefore
misses the expectation that K2 is taken, and the Known limits of the
specification state why.

Checks on ``395317c`` (RTL as ``d909dec`` plus the ring's pad select):

===================================================== =======================
check                                                 result
===================================================== =======================
``signoff run ... --only bench``, ``LANES`` = 1       PASS, 12 of 12 runs
``tests/bench/lanes.sh --lanes 3``                    12 of 12 runs pass
``tests/latency/run.sh --lanes 1,3``                  20 of 20, 11 to 13 and
                                                      11 to 14 cycles
``make xcheck``                                       XCHECK PASS
``signoff run ... --only lock,design,mutants``        PASS, 27 of 30 caught
                                                      (2 proved equivalent),
                                                      18 of 20 in control
===================================================== =======================

The five surviving mutants lie in the scanner's ``scan_full`` term, the
FIFO writer's header check, the FIFO reader and the egress request
register, none on the restart path. A mutant of ``ring_dropped`` in the
top level was drawn and caught.

The bench gave ``bench_cycles`` 7,758 and every line-rate figure at 100%,
as before.

Synthesis alone (``make synth``, ``LANES`` = 1), timed in OpenSTA at SS
with the flow constraints and no wires, worst setup slack in ps:

================================== ========== =========
end point                          before     after
================================== ========== =========
lane registers                     +268.8     +179.0
lane clock gates                   +319.6     +347.2
scanner registers                  +160.6     +164.6
packet control registers           +107.1     +108.2
================================== ========== =========

Before is ``3f7a37b``, after ``395317c``. The worst lane path now starts
at ``u_pktctl.pk_commit[3]_reg`` and ends at
``g_lane[1].u_lane.ln_data[117]_reg``. Its ring select settles at 254.6 ps,
where a rotation straight from its flop is ready at 75.6 ps, and from
``sc_lane_rot`` the same end point has +333.1 ps. Before, the worst lane
path came from ``sc_lane_len``. The worst scanner and packet control paths
do not pass through the changed logic. Inside packet control the paths
from ``pk_end`` and ``pk_commit`` now run through the fill count to the
tails and fall from +433.2 to +160.6 ps. Synthesis gives 138,431 cells
against 138,312, with 3 flops more (lane 1's ``sc_lane_rot0``). Lane 0's
copy is constant and is removed.

Not run
-------

No placement, route or sign-off of this RTL, so its timing with wires is
not known. Gate-level simulation, coverage and equivalence did not run.
At ``LANES`` = 2 (``tests/bench/lanes.sh --lanes 2``) 11 of 12 runs pass.
The overflow run fails, with packet 102 (106 beats of 16-byte records)
delivered but not committed, and it fails the same way on ``3f7a37b``. The
probe did not run at ``LANES`` = 2.
The testbench has no case of its own for a 2 KB packet behind a discard,
because its model accepts either start position within 300 ns of a
discarded packet's end, and the probe is not kept.
