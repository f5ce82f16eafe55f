Open ring words
===============

Every commit used to close each ring's partial word with a pad. A record of
48 / ``LANES`` bytes alone in its ring then took two ring words at
``LANES`` = 1 (1.5 words of data) and a whole word at ``LANES`` = 3 (half a
word of data). Frames of eight such records, one for each ring, needed more
ring reads per cycle than the two egress ports give, and the rings filled.
The pad test at the end of the egress run shows it::

   RATE pads_8x48b: 8 records of 48 bytes a frame over 8 rings, 4018 beats, 4018 after the first fill; 574 frames, 0 overflow, 46 ring full

Change
------

A commit still writes the partial word with a trailing pad and counts it,
so no record waits for later traffic, but the word stays open: the ring
keeps its staging contents and speculative tail, the scanner and packet
control keep their fills across the END, and the next packet's dwords for
that ring continue in the same word. The specification's Pad and Ring
sections give the rules. In short:

* A grant that takes the open word closes it, and the next word opens with
  a leading pad over the positions used, so dwords keep their positions.
* A packet that completes the open word before its END locks the word from
  grants until then. A discard writes the word back from a copy of its last
  flush (264 gated flops a ring) and leaves a leading pad up to where the
  packet had reached.
* Fills that carry across packets make the last window cross a ring-word
  boundary far more often. The END no longer takes a cycle of its own
  then: the ring writes the completed word at the END and the padded
  partial word from the copy a cycle later, and packet control tests room
  for two words at such an END.

The RTL adds about 2,260 flops and 8 clock gates (the copies, packet
control's close tracking and the crossbar's word flags).

The testbench's ring checker was rewritten from the specification for the
new layout by a writer other than the RTL's: record dwords are checked at
their exact ring-word positions, pads by format and place, word counts
exactly from the last word read, and five directed cases (a packet
continuing an open word, a grant that closes it, a discard after and
inside an open word, a request while the word is locked, an END that
carries dwords into an open word) each fail on the RTL before the change.
The latency bench now ends a packet whose records go into a counted open
word at its commit END plus the edges to ``occ_words``.

Figures
-------

Signoff bench at ``LANES`` = 1 (``signoff run signoff/kiensa_rde.toml
--only bench``) and ``tests/bench/lanes.sh --lanes 3``, frames of eight
records one for each ring, and a probe that counted ring reads and pad
dwords over the same traffic. "Before" is the RTL of ``989f7d2``, "after"
the open-word RTL of ``d15ac18`` with the reader of that commit.

================================== ============= =============
measure                            before        after
================================== ============= =============
8 x 48 B, ``LANES`` = 1, ring full 46 of 574     0 of 574
ring reads per cycle, L = 1        1.521         1.242
pad dwords, L = 1                  16,896        88
8 x 16 B, ``LANES`` = 3, ring full 279 of 1,335  0 of 1,335
ring reads per cycle, L = 3        1.314         0.657
pad dwords, L = 3                  29,120        0
================================== ============= =============

The "before" ring-full count at ``LANES`` = 3 is the one measured with the
reworked FIFO reader (run record of the FIFO reader rework); with the older
reader the same frames were lost as overflow (476 of 1,486). On the merged
RTL (``6b27630``) every bench run passes, including both pad tests, and
the line-rate goals are 100.

Placement
---------

The merged RTL of ``6b27630`` (open words and the reworked reader) was
synthesized and placed with the flow of that commit (runs table row 55).
The new logic made the longest paths of the design before the placement's
setup repair, estimated on the placed cells with ideal clocks:

================================== ========== ==========================================
unit                               slack (ps) end point
================================== ========== ==========================================
scanner                            -426.5     ``u_scanner.stored[2]_reg``
packet control                     -359.4     ``u_pktctl.commit_tail[38]_reg``
rings                              -283.8     ``g_ring[0].u_ring.u_mem.u_macro`` inputs
FIFO reader                        -284.4     ``u_fifo_rd.ahead[4]_reg`` from reset
lanes                              -131.3     ``g_lane[1].u_lane.ln_data[71]_reg``
================================== ========== ==========================================

The repair brought them to -3.1 ps (TNS -12.9 ps) at
``g_ring[6].u_ring.stage_mark[3]_reg``; the reader's worst paths were met.
The placement holds 136,286 instances and 53.2% of the core. ``rx_clk`` has
+170.7 ps at the writer's count copy.

Not run
-------

Nothing after placement: clock tree, routes, extraction and sign-off, so
gate-level simulation, crossings and equivalence have not run on the new
RTL. The placement is of the RTL before the reader's head deduction
(``32097c7``), a four-line change in the reader.
