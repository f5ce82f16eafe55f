KIENSA-RDE specification
========================

KIENSA-RDE is the receive-side record disaggregation engine of a 400G
graph-analytics SmartNIC. It takes 512-bit Ethernet beats from the MAC,
finds the active-message records inside UDP batch packets, and appends each
record to one of eight per-handler rings. Two egress pull ports drain the
rings for the handler cluster. The NIC carries one engine per port.

The block is hardened flat in ASAP7 as one level, ``kiensa_rde``, with
``clk_core`` at 960 ps (1.0417 GHz) from its own PLL. It holds 17 SRAM
macros (nine ``fakeregfile_64x64`` for the ingress FIFO, eight
``fakeram7_64x256`` for the rings) and the ``kiensa_pll`` macro. The size
parameter ``LANES`` (1 to 3) sets the number of record starts per cycle.
It is 1, the value that came nearest the first planned size of 50,000
cells. Every value gave about twice that (the size study in the run
records), so the planned size is about 105,000 cells at ``LANES`` = 1. The
scanner's record chain, the egress skid buffers and the ring mark stores
make up most of the difference. Nothing is padded or cut to meet a figure.
What is seen at the ports and registers is given in the interface notes.

Units of data
-------------

We use three units throughout.

========== ======== ==========================================================
unit       bits     use
========== ======== ==========================================================
beat       512      one MAC transfer, 64 bytes, byte 0 in bits 7:0
dword      32       four bytes, the grid of records, marks and rotation
ring word  256      eight dwords, one SRAM entry, one egress response word
========== ======== ==========================================================

Byte *b* of a beat sits in bits ``8b+7:8b`` and dword *i* in bits
``32i+31:32i``. The byte order on the wire is kept: the first byte of a
frame is byte 0 of its first beat. Multi-byte header fields are in network
order (most significant byte first).

Packet format
-------------

A frame is taken for the engine when it is, in order:

* Ethernet II with destination, source and type (14 bytes);
* zero, one or two VLAN tags (TPID 0x8100 or 0x88A8, 4 bytes each);
* IPv4 (type 0x0800, version 4, IHL 5 to 15, protocol 17, no fragment:
  MF = 0 and offset 0) or IPv6 (type 0x86DD, version 6, next header 17);
* UDP with destination port equal to the ``UDP_PORT`` register;
* an 8-byte batch header;
* the records, back to back, up to the end of the UDP datagram.

The MAC strips the FCS. Bytes after the UDP datagram are Ethernet padding
and are ignored. IPv4 header and UDP checksums are not checked.

Batch header
~~~~~~~~~~~~

===== ====== ====================================================
byte  size   field
===== ====== ====================================================
0     2      magic, 0x4B52
2     1      version, 0x01
3     1      reserved, ignored
4     4      sequence number, ignored
===== ====== ====================================================

Record header
~~~~~~~~~~~~~

Each record opens with a 4-byte header in its first dword.

===== ====== ======================================================
byte  size   field
===== ====== ======================================================
0     2      length in bytes, header included
2     1      handler, the ring index
3     1      flags; bit 0 is PAD and is set only by the engine
===== ====== ======================================================

A header is valid when the length is 16 to 1,024 and a multiple of 4, the
handler is below 8 and PAD is 0. The other flag bits are carried through.
The record's dwords are copied to the ring unchanged.

Pad
~~~

A ring word holds 8 dwords, and a packet's records rarely end on a word
boundary. At a commit, each ring whose last word is partly filled (1 to 7
dwords) writes that word with a pad over its free dwords and counts it, so
no record waits for later traffic. The word stays open: while no grant has
taken it, the next packet's dwords for that ring continue in the same word
at the next free position, and the word is written again when they fill it
or the next commit pads it.

A grant that takes an open word closes it, and a discarded packet ends the
word of every ring that it reached. In both cases the ring starts again at
dword 0 of its next word.

The scanner learns of a discard from registers in the cycle after the END
slot, while the slot behind the END is on its way to the lanes. The lanes
place that slot's dwords for the ring from dword 0, so the packet after a
discard starts at dword 0 however closely it follows.

The scanner learns of a close only in the cycle after the grant. Dwords that
it has already rotated by the old fill keep their positions, behind a
leading pad over the positions used before them. These are the dwords of a
packet that has not ended which the ring holds at the grant, and those for
the ring in the scanner's windows of the grant's cycle and the two cycles
before it. A packet placed so can take a ring word more than its dwords
need and be dropped as ring full. Its discard then restarts the ring, and
the packet after it starts at dword 0.

A packet whose first window for a ring comes when the ring's occupancy is 0
and no earlier packet is still on its way to that occupancy therefore
starts at dword 0.

Every pad has a header in its first dword with length ``4 x n`` bytes for
``n`` dwords (4 to 28, below the record minimum), handler equal to the ring
and a flags byte of exactly 0x01 (PAD set, every other flag bit 0). Its
other dwords are zero. A pad carries no start mark. A reader that walks
the ring words by record lengths skips a header with PAD set by its
length, which ends either at the end of the word (trailing pad) or at the
first record dword (leading pad).

Header checks and drops
-----------------------

Every packet ends in exactly one outcome, counted once, in the first
matching row.

=========== ========================================================== ==================
reason      condition                                                  counter
=========== ========================================================== ==================
overflow    the FIFO could not take the packet (see the FIFO writer)   ``DROP_OVERFLOW``
idle        sop seen while the engine is disabled or in reset          ``DROP_IDLE``
MAC error   ``rx_err`` with eop                                        ``DROP_MAC_ERR``
filter      not IPv4 or IPv6, not UDP, IPv4 fragment, or another port  ``DROP_FILTER``
malformed   bad IP version or IHL, IP and UDP lengths disagree, UDP    ``DROP_MALFORMED``
            length under 16 or not 16 plus a multiple of 4, frame
            shorter than its headers or its UDP datagram, bad batch
            magic or version
record      an invalid record header, or a record that overruns the    ``DROP_RECORD``
            UDP datagram
ring full   a ring has no room for the packet's ring words             ``DROP_RING_FULL``
good        none of the above                                          ``PKT_GOOD``
=========== ========================================================== ==================

A filter test applies only to a field inside the frame, so a frame that
ends before the field is malformed. With an IPv4 IHL under 5 the port is not
compared, and a packet that no other filter drops is malformed.

The length checks are exact. For IPv4 the total length must equal
``4 x IHL`` plus the UDP length. For IPv6 the payload length must equal the
UDP length. The records of a good packet are counted in ``REC_GOOD``.
A dropped packet leaves no word in any ring and does not move occupancy.

Pipeline
--------

The engine is a pipeline of units, one module each.

============= ============== ===============================================
unit          clock          job
============= ============== ===============================================
rde_fifo_wr   rx_clk         input register, Gray write pointer, read pace,
                             overflow, windows of each beat
rde_fifo      both           nine register files, eop and window copies,
                             pointer synchronizers
rde_fifo_rd   clk_core       empty test, read credits, read register
rde_parser    clk_core       header parse and checks, 2-byte shift
rde_scanner   clk_core       two-beat window, record chain, lane controls
rde_lane      clk_core       extraction and rotation, one per lane
rde_pktctl    clk_core       ring room, packet commit or discard, counters
rde_xbar      clk_core       transport register and merge, one per channel
rde_ring      clk_core       staging, mark store, tails, grants, reads
rde_egress    clk_core       request, read return, skid buffer, port
rde_apb       apb_pclk       registers and counter copies
rde_snapshot  two clocks     counter copy by request and acknowledge
rde_clkrst    all            PLL, test muxes, resets, clock-out
============= ============== ===============================================

Wrappers hold every kit cell and macro: ``rde_icg`` (ICGx1),
``rde_sync`` (two DFFHQN stages), ``rde_rst_sync`` (asynchronous-assert
reset synchronizer), ``rde_clkmux``, ``rde_clkbuf``,
``rde_sram_2c_64x64`` and ``rde_sram_1p_64x256``.

The stage numbers below count core cycles of a beat that is not held.

===== ============================== ==========================================
stage unit                           register at the end of the stage
===== ============================== ==========================================
1     rde_fifo_rd                    read issued; the macro registers the entry
2     rde_fifo_rd                    read register ``fb_*``
3     rde_parser                     input register and 2-byte hold
4     rde_parser                     shifted beat ``pb_*`` into the scanner queue
5     rde_scanner                    window register ``sc_*``
6     rde_lane, rde_pktctl           lane register ``ln_*``, end decision ``pk_*``
7     rde_xbar                       channel register (transport)
8     rde_ring                       staging register; the macro writes
9     rde_ring                       committed tail (END slot after the window)
10    rde_occ                        ``occ_words``, the committed tail less the grant head
===== ============================== ==========================================

FIFO writer
~~~~~~~~~~~

The writer registers the MAC inputs, then writes one FIFO entry per valid
beat. An entry holds 576 bits: data in 511:0, then sop (512), eop (513),
err (514), empty (520:515), abort (521) and zeros in 575:522. With each
entry the writer also stores the count of scanner windows that the beat
is expected to take, for the reader's hold (see the FIFO reader).

The writer keeps one entry in reserve and takes a packet at its sop when its
beats fit by either of two tests below. Otherwise the packet is dropped
whole, takes no entry and is counted as an overflow. The frame's beats *n*
are read from the first beat, after zero to two VLAN tags (*v*):

* IPv4: ``14 + 4v`` bytes plus the total length;
* IPv6: ``54 + 4v`` bytes plus the payload length;
* any other type, a third tag included: no length, and *n* is taken as 56.

The byte count is rounded up to whole beats. The tests use the entries in
use *u* that the writer sees, from its write pointer and the read pointer
synchronized into ``rx_clk``:

* Plain test: ``min(n, 56) <= 63 - u``.
* Pace test, for IPv4 and IPv6 only: ``n <= floor(S x floor(512 / d) / 16)``,
  where ``S = max(0, 57 - u')`` with *u'* the entries in use two cycles
  before the decision, and ``d = max(4, 32 - r)`` with *r* the reads seen
  over 32 cycles of ``rx_clk``. The writer samples the read pointer every
  8 cycles, so *r* is at most 8 cycles old.

The pace test asks that ``n x d / 32`` entries be free, which is what a
frame leaves behind when it arrives at a beat per cycle and the core reads
at the pace that it showed before the sop. Of the 63 entries it keeps six
back: two for the writes of the two cycles in which the test is formed,
and four because reads come in bursts (the reader runs up to six beats
ahead of the scanner and holds a packet's last beat). The floor of 4 on *d*
means that no more than seven of every eight beats are credited. The test
is formed two cycles ahead and registered, so that the sop compares only
its own beats with the result.

A packet taken by the plain test is never cut when its frame is at most
56 beats (3,584 bytes) and no longer than its IP length says. One taken by
the pace test is not cut while the core keeps its pace. The limit of 56
leaves room for the four entries that the free count shows in use when
frames follow each other and the core keeps up, so a long frame behind
another is still taken. A frame of 144 beats (9,216 bytes) of 1 KB records
adds about 48 entries while it arrives, because the core reads such
records at 32 bytes per cycle, so it is not cut either when it finds at
most seven entries in use.

A packet that still runs out of room mid-way (a frame longer than its IP
length, a frame over 56 beats behind a slow core, or a frame taken by the
pace test when the core slows during it) writes its next beat into the
reserved entry as an abort beat (eop and abort set, data of that beat kept)
and drops the rest of the packet. The core discards an aborted packet
without counting it again. The read pointer seen by the writer is stale by
up to three cycles, so the writer never overwrites an unread entry.

While the FIFO unit is in reset the writer holds its pointer at 0 and drops
every beat. A packet in flight when the reset starts is cut, and is lost
with the FIFO contents without a count. After release the writer starts at
the next sop. Disabling the engine (``CTRL.ENABLE`` at 0) only refuses new
packets at their sop: a packet already accepted is written to its end and
the pointers are kept. Each sop refused during reset, while disabled or
before the core is up counts one ``DROP_IDLE``. A sop inside an open frame
is a MAC framing error: the writer closes the open frame with an abort beat,
which the core discards without a count, and refuses the new frame, which
counts one ``DROP_OVERFLOW`` (or ``DROP_IDLE`` while refusing). The refused
frame is not open, so a sop inside it starts a new frame.

A sop is taken or refused at the ``rx_clk`` edge after the one that samples
it, when the writer acts on its input register, and the state at that later
edge decides. This matters only when ``rx_clk`` stops just after a sop and a
core reset or a change of ``ENABLE`` comes while it is stopped. A sop sampled
before a core reset then counts one ``DROP_IDLE`` rather than being cut
without a count.

FIFO reader
~~~~~~~~~~~

The reader reads one entry per cycle when the FIFO is not empty and a read
credit is left. There are six credits. A credit is spent at each read and
returned when the scanner pops a beat from its queue or when the parser
swallows a beat that carries nothing for the scanner. Both returns come
from registers, so the reader adds them to its count in the cycle they
arrive and may spend them at once. The loop from a read to the read that
its credit allows is then six cycles (five to the queue, one for the pop
to return), and six credits carry the MAC's 0.75 beat per cycle with the
window's head and next beats both present. The scanner queue has six
entries, so it never overflows.

Only the read of a packet's last beat is held, so that the last beat, which
reaches the queue five cycles after its read, finds the scanner free. Other
reads are never held, because their wait in the queue does not add to the
latency of any packet. The reader holds the last beat while either test
below fails.

* The estimate of the scan work ahead is at most five windows. It must be
  at most four when the last beat's own count is three windows, and at
  most three when it is four, because such a beat leaves less of the
  bound for a wait.
* The beats read in the last one, two, three and four cycles have
  estimates that add up to at most 1, 2, 3 and 4 windows. A beat read *d*
  cycles before the last beat reaches the queue ``5 - d`` cycles before
  it and starts no window earlier, so these beats finish in time even
  when the scanner has run dry. The first test alone assumes that the
  scanner stays busy.

The estimate is built from a count of windows for each beat, which the
writer forms as it writes the entry. The count and the entry's eop bit
are kept in flops beside the banks and written with the entry, so the
reader knows both before it reads the beat. The copies are read only at
entries that the synchronized write pointer covers, as the banks are. A
start is a dword on the parser's grid that holds a valid record header
(in a first beat only dwords 13 to 15 count), and a beat counts:

* its starts divided by ``LANES``, at least 1 and at most the worst case
  of 4 windows at ``LANES`` = 1 and 2 otherwise;
* the worst case when three starts or more all name one ring, because a
  ring takes eight dwords per cycle;
* at least 2 when it is neither a first nor a last beat, every header in
  it names the ring of the last header before it, and the beat before it
  was of the same kind. The beat then goes whole to one ring. The first
  such beat of a run is left out, because inside a 128-byte record
  between two rings it shares its windows with the records on either
  side.

The writer also marks a beat that is neither first nor last and holds no
header. Such a beat lies inside one record and takes two windows. The
reader counts it at 2 when the synchronized write pointer shows no entry
behind it, or when an earlier marked beat of the same packet was read.
A marked beat right ahead of its packet's last beat keeps its count,
because its second window runs on into the last beat.

At the read the count is raised to the scanner's pace floor, unless it
is already the worst case. The floor is half the windows that the scanner
spent on two full beats (region dwords 0 to 15), the lower of the last two
such pairs, and covers records longer than eight dwords that the count
misses. A full beat that ran a window with no beat behind it in the queue
is left out of the pace, because a late read cuts its windows short and
would raise the floor, which then holds reads longer still. Such a beat
sets the floor back to 1 instead.

The estimate of each beat read follows it through the macro, the read
register and the parser, moves into a six-entry copy of the scanner queue
when the beat is pushed, and leaves with its credit (a beat that the
parser swallows leaves from the parser). The work ahead is the
sum of these estimates, less the windows already run on the head beat.
That deduction is at most the head's estimate less one, or its whole
estimate when a beat stands behind the head in the queue. The window that
pops such a head runs on into the beat behind it and opens a record there,
which that beat's estimate already counts.

The macro output goes only to the read register. The hold test is
registered. In the cycle before it, the test is formed for a head popped
and for a head kept, each for every stored count of the entry being read
and for no read, and the count at the read pointer and the read itself
pick among these late in that cycle. The first test is formed for each of
its three limits. In the cycle of the test, the returned credit of the
scanner and the last beat's own count pick one of the registered answers.
The copies are looked up through a one-hot copy of the
read pointer (64 flops), which keeps their selects off the binary
pointer's fan-out. The banks are read whenever an entry is written and a
credit is left, whether or not the read is held, so the hold stays off the
macro pins. A held read fetches the same entry again, and only a read that
is not held moves the pointer and marks the macro output valid.

Parser
~~~~~~

The parser registers each beat and keeps the last two bytes of the previous
beat of the packet. Its output beat *m* is the input stream delayed by two
bytes: bytes 0 and 1 are the held bytes (zero in the first beat) and bytes
2 to 63 are bytes 0 to 61 of input beat *m*. The UDP payload starts at frame
byte ``42 + 4v`` for IPv4 with IHL 5 (``4 x (IHL - 5)`` more with options)
and ``62 + 4v`` for IPv6, and the record area 8 bytes later, which is 2
modulo 4. After the shift the batch
header and every record sit on the dword grid.

Record dwords never fall in the extra output beat that the shift could
create, because a whole dword there would need input bytes beyond the frame.
The parser therefore emits at most one beat per input beat.

The region of a packet is its record area: from output byte
``U + 16 + 2`` to ``U + L + 2``, where *U* is the UDP header offset and *L*
the UDP length. The region start depends only on fields of the first beat
(VLAN count, IP version, IHL), and the UDP length is known by the beat that
holds the region end (in the same cycle when both lie in the second beat). Header checks complete with the second beat; the
frame length checks, the MAC error and the abort complete at eop.

The parser output to the scanner, valid one beat at a time:

================ ====== =====================================================
signal           bits   meaning
================ ====== =====================================================
``pb_valid``     1      a beat for the scanner queue
``pb_data``      512    the shifted beat
``pb_first``     4      first region dword in this beat
``pb_last``      4      last region dword in this beat
``pb_none``      1      no region dword in this beat (an end-only beat)
``pb_end``       1      the packet ends with this beat
``pb_drop``      1      with ``pb_end``: the packet is to be discarded
``pb_reason``    3      with ``pb_drop``: 1 MAC error, 2 filter, 3 malformed,
                        4 abort
================ ====== =====================================================

Region dwords are contiguous, so only the region's first beat has
``pb_first`` above 0 and only its last has ``pb_last`` below 15. A beat
with no region dword is swallowed, and returns its credit, unless the packet
ends there, in which case it is sent with ``pb_none`` and ``pb_end``. Every
packet that reaches the core produces exactly one ``pb_end``. Once a packet
fails a header check the parser sends no more of its region, and the end
beat carries the drop, which discards whatever was sent before the check
completed.

Scanner
~~~~~~~

The scanner works on the stream, not on beats. Its queue head and the entry
behind it (B0 and B1) form a 32-dword buffer, and a pointer *p* marks the
next dword of B0 to take. Each cycle it takes a window of up to 16 dwords
from *p*, within the current packet. The window may run into B1 only when
B1 is valid and B0 is not the packet's last beat.

Inside the window, the carry state gives the dwords left of the record in
flight (*rem*, 0 to 255) and its ring. Starts follow from the headers: the
first start is at *rem*, and each next start is the current start plus the
record length in dwords. The window ends at the first of:

* its 16th dword, or the last dword of the packet in the buffer;
* the (``LANES`` + 1)-th record start;
* the dword at which one ring would receive a ninth dword in this cycle;
* an invalid record header.

A segment is the part of one record inside the window. The carry lane
(lane 0) takes the segment of the record in flight, if any. Start lane *k*
(1 to ``LANES``) takes the *k*-th record that starts in the window. Each
lane gets a ring, an offset in the window, a length of 1 to 8 dwords and a
rotation. The rotation is the ring's fill (its tail modulo 8) plus the
dwords that earlier lanes send to the same ring in this cycle, modulo 8.
The segments for one ring therefore occupy distinct dword positions of the
ring word, at most eight per cycle, and the crossbar merges them by OR.

The header fields of the head and next beats are decoded as the beats enter
the queue and kept in registers that move on a pop. These registers are
clock-gated by the pop (or by an empty register), which keeps the pop off
the data input of each field flop.

When the window ends inside a record, that record becomes the carry. When
the header check fails, the scanner sends nothing more of the packet,
consumes it to its end and sends the END slot with a discard.

The END slot normally goes out in the slot of the window that consumes the
packet's last beat as B0, and the next packet's first window can follow in
the next cycle. A window brings a ring at most eight dwords, so the END
slot completes at most one ring word and leaves at most one partial word
in each ring (see Ring). The END takes a cycle of its own after the last
window when:

* the last beat was consumed as B1, so its pop needs the next cycle;
* the packet is skipped after a failed header check, or ends with a beat
  that holds no region dword.

At END a record still in flight (*rem* above 0) has overrun the UDP
datagram, and the packet is discarded. The fills carry across the END,
so after a commit the next packet's dwords for a ring continue its open
word.

The scanner learns of a discard in the cycle after packet control decides
it, from ``pk_end`` and ``pk_commit``, when the slot behind the END is on
its output. For every ring that the discard reached it counts the fill from
0 before that slot's dwords. Each lane carries a second rotation
(``sc_lane_rot0``), which leaves out the ring's fill, and takes it in place
of ``sc_lane_rot`` when ``pk_end`` is high and ``pk_commit`` low for its
ring. Packet control sends the restart with the same slot.

The scanner learns of a close in the cycle after the grant, from the ring's
flag. It sets the ring's fill to 0 when the windows that the Pad section
names sent the ring nothing, and sends the restart with its next slot
(``sc_restart``, one bit per ring).

The scanner output, registered, one slot per cycle:

===================== ====== ==================================================
signal                bits   meaning
===================== ====== ==================================================
``sc_window``         512    window dwords 0 to 15 (dword 0 is at *p*)
``sc_lane_valid[k]``  1      lane *k* carries a segment
``sc_lane_ring[k]``   3      its ring
``sc_lane_off[k]``    4      its first dword in the window
``sc_lane_len[k]``    4      its length, 1 to 8 dwords
``sc_lane_rot[k]``    3      ring-word position of its first dword
``sc_lane_rot0[k]``   3      the same after a discard restart of its ring
``sc_lane_start[k]``  1      the segment opens a record (never on lane 0)
``sc_end``            1      END slot, alone or with the packet's last window
``sc_discard``        1      with ``sc_end``: discard the packet
``sc_reason``         3      with ``sc_discard``: parser reasons, or 5 record
``sc_restart``        8      each ring's fill restarts at 0 after a close
===================== ====== ==================================================

Lanes
~~~~~

Lane *k* places its segment in an 8-dword vector at ring positions
``(rot + i) mod 8`` for dword *i* of the segment, with a mask of the
positions used and a start mark at position ``rot`` when the segment opens
a record. In the slot behind a discard END of its ring, *rot* is
``sc_lane_rot0`` in place of ``sc_lane_rot``. The select comes from the
flops of ``pk_end``, ``pk_commit`` and the lane's ring, so it adds only a
mux ahead of the rotation. The lane register is clock-gated by the lane's
valid.

===================== ====== ==================================================
signal                bits   meaning
===================== ====== ==================================================
``ln_valid``          1      the lane carries a segment
``ln_ring``           3      its ring
``ln_data``           256    dwords at ring positions, zero elsewhere
``ln_mask``           8      positions used
``ln_mark``           8      record-start marks
===================== ====== ==================================================

Packet control
~~~~~~~~~~~~~~

``rde_pktctl`` sees the same slots as the lanes, in the same cycle. It
keeps, for each ring, a copy of the speculative tail and the committed tail
in ring words, and the ring's fill, which follows the scanner's through
kills, ENDs and restarts. A slot that brings the fill of a ring to 8 or
more writes one ring word. Before it does, the ring must have room: the
speculative tail after the write, less the ring's free head, must not
exceed 64 ring words. The free head comes from the ring two cycles late, so
the test is conservative. When a ring has no room, packet control kills
every later lane of that packet to that ring, marks the packet as ring
full, and discards it at END. No unread word is ever overwritten.

A grant that closes a ring's open word moves the ring's speculative tail by
a word. The ring reports the close a cycle later, when the ENDs of the last
two slots may still be on their way to it. The first of those ENDs decides:
after a commit both tails move by a word, after a discard the close has no
effect, and with neither only the speculative tail moves. While a ring may
hold an open word, and for two cycles after, the room test counts one word
more.

At the END slot packet control decides: discard when the scanner says so or
the packet hit a full ring (including the room for a pad, and for a
completed word and a pad when the END slot completes a word and leaves a
partial one), commit otherwise. It sends ``pk_end`` and ``pk_commit``, one
bit per ring, with the lane registers of the same cycle, together with the
ring's fill after the slot (``pk_fill``). With every slot it sends, for
each ring, whether the slot completes a ring word there (``pk_word``) and
whether the ring restarts at dword 0 with it (``pk_restart``). A restart
comes from the scanner after a close, and from packet control's own
``pk_end`` and ``pk_commit`` with the slot behind a discard END, whose
dwords it then counts from a fill of 0. It updates its tails and counts the
outcome.
``PKT_GOOD``, ``REC_GOOD``, ``DROP_MAC_ERR``, ``DROP_FILTER``,
``DROP_MALFORMED``, ``DROP_RECORD`` and ``DROP_RING_FULL`` live here, in the
core domain. An abort is discarded without a count.

Only a ring that a lane of the packet reached gets the END. For any other
ring the END would change nothing, and its staging clock stays off.

Crossbar and channels
~~~~~~~~~~~~~~~~~~~~~

The rings stand in two channels: chA holds rings 0 to 3 and chB rings 4 to
7. Each ``rde_xbar`` instance registers every lane at its channel (the
transport stage), and each of its rings has its own END and commit flops,
so that no end net reaches all four rings. The fill, word flag and restart
of each ring are registered beside them. The lanes of a ring's discard END
stop at the transport stage, so the ring writes none of that slot's dwords.
It then forms for each ring the OR of the lanes whose ring matches: data,
mask and marks.

Ring
~~~~

A ring keeps, in ring words modulo 128:

======================= ======================================================
pointer                 meaning
======================= ======================================================
speculative tail        ring word that the staging register fills next
committed tail          end of the last committed packet, past an open word
grant head              next committed word to grant to a request
free head               oldest word that a granted request has not yet read
======================= ======================================================

and the fill (0 to 7 dwords) of the staging register, the committed part
of the fill and whether the word at the speculative tail is open. Occupancy is the
committed tail less the grant head, 0 to 64. ``occ_words`` registers it from
the two pointers, while the grants use a copy that the ring registers a
cycle later. Room is 64 less the speculative tail plus the free head.

Each cycle the merged input, placed at its ring positions, joins the staging
register. When fill plus the new dwords reaches 8, the staging dwords below
the fill and the new dwords at or above it form one ring word, which is
written at the speculative tail, and the new dwords below the fill stay as
the next staging contents. The marks are written to the mark store (8 flops
per ring word) at the same address.

At a commit END the ring takes its fill from packet control. With fill
above 0 the ring writes the staging word with a trailing pad at the
speculative tail, and the committed tail moves past it. The staging
register and the speculative tail stay as they are, so the word is open for
the next packet, and the ring keeps a copy of the written word and its
marks. When the END slot's own dwords complete a word and leave a partial
one, the END writes the completed word, loads the copy with the partial
word and its pad, and moves the committed tail past both. The copy is
written in the next cycle, unless the input completes the word in that
cycle or another END writes it. The grants' copy of the occupancy does not
yet count the word in that cycle, so no grant can reach it before it is
written.

When a later packet fills the open word, the word is written again at the
same address, and it then holds dwords that are not committed: it is
locked from grants until that packet's END. A discard END writes the open
word back from the copy and returns the speculative tail to the committed
tail. The restart follows in the next cycle, with the first slot that the
scanner placed after the discard. It sets the fill to 0 and drops the
staging dwords, so that slot's dwords start at dword 0 of the word at the
committed tail, and a discard leaves no pad.

Writes always win the macro port. A read from the macro goes in a cycle
without a write, and the END flush is a write like any other, so a read and
a flush never meet. Two kinds of read need no port cycle and can go beside a
write: a read of the word that the copy holds, which the ring serves from
the copy, and a none response, which reads nothing.

The ring keeps the row of the copy and a flag that the macro word at that
row equals the copy. The flag is set when a commit END loads the copy and
when the ring writes the copy back (the restore at a discard, or the late
write after a split END). A word that the input completes at that row
clears it. That word is either the open word, filled by a packet in
progress and then locked, or a new word after the ring has wrapped. The
flag is also high in the cycle between a split END and its late write,
before the macro holds the word, but occupancy does not count the word in
that cycle. A read from the copy does not issue in a cycle in which the
copy loads, because the read register takes the copy a cycle after the
issue. A read from the copy therefore returns what a read of the same word
from the macro would, and only its timing differs.

Grants. A request arrives with a port, a ring and a word count. The count
is taken as 64 when above 64. The grant is the smaller of the count and the
grantable words, from the grant head, and the grant head moves past it at
once. The grantable words are the occupancy, less one while the open word
is locked. A grant that takes the open word closes it: the speculative tail
moves to the next word, and the staging register keeps a leading pad over
the closed word's committed dwords, below any dwords of a packet in
progress. The pad goes into the staging register in the cycle after the
close, and a word written in that cycle takes it in place of the staging
dwords. In that cycle the ring also flags the close to the scanner when the
staging register holds no dwords of a packet in progress, and a restart
then sets the fill to 0 and drops the pad. A count of 0, or an empty ring,
gives one response with ``rsp_none``. When both ports request one ring in
one cycle, port 0 is granted first and port 1 gets the words after port 0's
range. Each port has at most one request in service, so a ring holds at
most one range per port.

Reads. Each cycle, the ring issues the next read of one of its ranges,
taking the two ports in turn when both have words left and neither is
stopped by its egress. In a cycle with a write only a read from the copy or
a none response can go, and a port that has one goes ahead of a port whose
next word waits for the macro. In cycles without a write, reads of two
ports on one ring therefore alternate word by word, and a port held off by
``rsp_ready`` never stalls the other. The free head is the oldest unread
word of the active ranges, or the grant head when there is none, so the
words of a range that waits behind a stopped port are never freed.

Egress
~~~~~~

Each port registers an accepted request and sends it to the ring's channel,
where it is registered again and granted. Read data and marks from the four
rings of a channel are merged by OR per port (one ring at a time serves a
port), registered at the egress band, merged again over the two channels and
written to an 8-entry skid buffer whose head drives the port. The skid
entries are clock-gated. The port stops its rings' reads (``stop``, two
cycles to reach the rings) while fewer than 7 entries are free, which covers
the six reads that can still be on their way.

A port accepts a request only when no earlier request is in service. A
request leaves service when its ring has issued its last read, or its none
response.

Latency
-------

Ingress: FIFO read of a packet's last beat to the occupancy that counts its
records, at most 14 cycles. A beat that is not held reaches the scanner
window at stage 5. The packet's END slot goes out with its last window, or
one cycle later where the Scanner section says it cannot. In the later case
it commits at the ring at stage 10 and ``occ_words`` holds the new count at
stage 11, a cycle earlier otherwise. Each window of the last beat past its
first adds a cycle, and so does each cycle that the last beat waits in the
queue for the scanner. The four spare cycles therefore cover a last beat of
four windows that finds the scanner free, which is the most that one beat
takes (four record starts at ``LANES`` = 1).

A packet whose records all go into an open word that occupancy already
counts changes no count. Its bound ends where its count would show: at the
committed tail's edge of its END at the ring and the edge that follows to
``occ_words``. Its records can be granted from the cycle after the END.

The reader reads the last beat only when its estimates say that the
scanner will be free when the beat arrives (see the FIFO reader). The
estimates are not a bound on the true work. Records longer than eight
dwords over several rings take more windows than they have starts, and the
writer's count and the scanner's pace cover them only in part. A last beat
waits for the windows that the estimates missed, and the bound holds while
the estimates of the work ahead and of the last beat itself together fall
short by at most three windows, or two where the END takes a cycle of its
own. The lower limits for a last beat of three or four windows keep at
least that margin for every last beat.

The project's own bench around the core pipeline measures the path for the
nearest and the farthest ring, in cycles:

============================================== =============== ===============
case                                           ``LANES`` = 1   ``LANES`` = 3
============================================== =============== ===============
idle, one packet at a time                     10              10
16-byte records, beats held in the queue       10              11
records of ``48 / LANES`` bytes at line rate   10              11
1 KB record behind a backlog of 1 KB records   11              11
============================================== =============== ===============

A packet of 24 records of 48 bytes on rings 0 to 7 in turn, then 4 to 32
records of 16 bytes all to ring 0 or all to ring 7, sent to an idle engine,
gives 12 cycles at ``LANES`` = 1 and 11 to 13 at ``LANES`` = 3.

The bench also measures every ring and counts the packets over the bound
in three mixed cases.

=================================================== ============= =============
case                                                ``LANES`` = 1 ``LANES`` = 3
=================================================== ============= =============
last beat of four 16-byte records (136 packets)     13            11
random bursts of 16 to 1,024-byte records (651)     14            14
the same with rings drawn per frame (736)           13            13
=================================================== ============= =============

No packet of these cases exceeds the bound. The estimates are not a
bound on the true work, and other seeds of the random cases exceed it.
Over seeds 9 to 408, 7 of 64,756 random packets and 8 of 70,264 with
rings drawn per frame take 15 cycles at ``LANES`` = 1, and 20 and 30 take
15 or 16 at ``LANES`` = 3. A packet read under a backlog misses where its
first middle beat with no header or the one right ahead of its last beat
takes two windows, since the reader counts those at one; a packet whose
beats all hold record starts misses where the writer's count falls short
(run record of the latency bound). The bench's cases ``random@37`` and
``perframe@225`` hold one such packet each (15 cycles at ``LANES`` = 1
and 16 at ``LANES`` = 3).

Egress: request accepted to first response word, at most 7 cycles without
write contention.

===== =============================================== =======================
cycle register                                        unit
===== =============================================== =======================
1     request register                                rde_egress
2     channel request register; grant; macro read     rde_egress, rde_ring
3     macro output                                    rde_ring
4     ring read register                              rde_ring
5     egress-band return register                     rde_egress
6     skid head, ``rsp_valid`` high                   rde_egress
===== =============================================== =======================

``FIGURE egress_latency_cycles`` is the largest count, over the requests of
the latency run, from the accepting edge (``req_valid`` and ``req_ready``)
to the first edge with ``rsp_valid`` high, in cycles of ``clk_core_out``,
for requests made while the port has nothing in service.

Throughput
----------

The MAC delivers 48 bytes per core cycle on average (64 bytes at
781.25 MHz against 1.0417 GHz). A window advances at least 12 dwords per
cycle when it holds ``LANES`` starts of records of ``48 / LANES`` to 64
bytes that go to at least two rings, which is line rate.

Each packet costs the scanner about one cycle beyond its records' own
time. The first window has no carry to share the ring cap, so a record of
more than eight dwords stops after eight, and the rest of the last record
often takes the last window alone. The END slot shares that window's cycle
(see Scanner). The protocol and batch headers (50 bytes for IPv4 without
options) and the unused end of the last beat give the MAC more than a cycle
per frame in return. With a backlog, frames of four 48-byte records take 5
scanner cycles against 5.33 cycles of MAC time, and frames of eight take 9
against 9.33. At ``LANES`` = 3, four 16-byte records take 2 cycles against
2.67. An END that needs a cycle of its own adds one cycle, which longer
records cover, as they advance 13 or more dwords per window.

Six read credits on the reader's six-cycle loop keep the window's head and
next beats in the queue at this rate. The hold on a packet's last beat
costs scanner cycles when the estimate of the work ahead is above the true
work, because the last beat is then read later than it could be and the
scanner runs dry before it arrives. The next frame's first beat then finds
no beat behind it, and its first window stops at the end of that beat. For
frames of eight 52-byte records at ``LANES`` = 1 the two together cost
11 scanner cycles a frame against 10.67 of MAC time. With the head deduction
of the FIFO reader the frame takes 10. In runs of 4,000 beats after the
FIFO's first fill, frames of one, four or eight records of 48 bytes, 8 or
25 records of 56 bytes, 8 or 27 records of 52 bytes,
4 records of 60 bytes and 8 records of 64 bytes keep every frame at
``LANES`` = 1, and so do runs of 600 frames of two or three 48-byte
records. At ``LANES`` = 3 every shape of 52 to 64 bytes above keeps every
frame, eight records of 52 bytes included, and so do frames of 1, 4, 8 or
90 records of 16 bytes (2 or 3 in runs of 600 frames).

A ring takes at most eight dwords (32 bytes) per cycle. Records longer than
64 bytes spend most windows inside one ring, so a run of long records
advances at 32 bytes per cycle. The deficit is 16 bytes per cycle, so the
FIFO fills by about a third of the beats that arrive. Sent back to back to
an idle engine with both ports draining, frames of two 1 KB records over
two rings are all kept up to a burst of five frames (10,490 bytes), and
frames of one such record up to ten (10,740 bytes), at ``LANES`` = 1 and 3.
The next frame is refused whole at its sop. The five-frame burst is a case
of the testbench's overflow run, and the sweep of bursts is in the run
record of the FIFO writer's pace test. Holding a third of a 1 KB record
per ring to lift this would cost about 22,500 flops and is not built.
Records of 36 to 44 bytes over two rings fall below line rate at
``LANES`` = 2, because the ninth-dword rule cuts every window at the second
record, and at ``LANES`` = 3 the same rule holds windows to 8 or 9 dwords. At ``LANES`` = 1, the value built,
line rate is promised from 48 bytes only, so these sizes are outside it.
A ring's single macro port serves writes and reads, so two rings that take records
at line rate and are drained at once need 1.5 accesses per cycle each; line
rate over two handlers holds only for bursts that fit the rings. These are
misses against the requirements, measured by the testbench and listed as
open. The share of frames kept in sustained overload moves with the phase
of ``rx_clk`` against ``clk_core`` and with where the first frame falls in
the 3,840 ps pattern of the two clocks, so each such figure is stated as
the lowest over a sweep of both.

``FIGURE line_rate_pct`` is the share of offered record bytes that reach
the egress ports in the workload run, in which the MAC sends back-to-back
beats, the records are of the smallest line-rate size, handlers go round
the eight rings and both ports drain. A deficit of a share d of the line
rate fills the 64-entry FIFO in about 64 / d beats (over 1,000 beats at 5%),
and then shows as dropped bytes.

Clocks
------

================ ========= ===============================================
clock            period    source
================ ========= ===============================================
``clk_core``     0.960 ns  PLL output, or ``scan_clk`` in test mode
``rx_clk``       1.280 ns  MAC, north edge
``apb_pclk``     10 ns     west edge
``pll_ref_clk``  6.4 ns    south edge, feeds only the PLL
``scan_clk``     10 ns     south edge, shift mode only
================ ========= ===============================================

The functional clocks are asynchronous to one another. Each has a test mux
to ``scan_clk``, selected by ``test_mode``. Crossings use Gray pointers and
two-stage synchronizers, bounded by ``set_max_delay`` of at most 960 ps.
``UDP_PORT`` and the PLL settings are static: software changes
``UDP_PORT`` only while the engine is disabled and at least 1 us after
``ENABLE`` fell (the FIFO and pipeline have drained by then), and the PLL
settings only while the PLL is disabled. Counters cross by request and
acknowledge (``rde_snapshot``).

The PLL multiplies the reference by ``fb_div / ref_div``; the reset values
20 and 3 give 960 ps.

Core clock tree
~~~~~~~~~~~~~~~

``clk_core`` leaves the PLL's north side and passes the test mux, which
stands just north of the PLL halo at the ``clk_out`` pin. From there it is a
designed structure in two parts.

* The top level is built by script (``flow/clock_top.tcl``). A buffer beside
  the mux drives a trunk north and then east to the root of a binary tree,
  with a repeater every 130 um at most. The registers, gated ones included,
  fall into 16 regions by a size-limited k-means, which keeps a region to
  one side of the ring macros, and the regions pair up by halving the list
  of region centres down to single regions. Each node of the tree stands
  midway between its two children, so the two branches out of a node have
  the same length. Buffers (BUFx24) stand at the root and at the second
  level, each driving an H of wire to four nodes two levels down, and at
  the third level where a node's children lie more than 30 um away. Each
  region has a tap buffer (BUFx16f) at its centre. All top-level cells are
  fixed once placed.
* Below each tap the tree builder builds the local tree of that region's
  free-running registers on the tap's root net (``tap<N>_clk_core``), with
  leaf clusters of up to 30 sinks within 60 um. The builder's root buffer,
  which it puts beside the tap buffer, is taken out, so a tap drives its
  first local level itself.

A clock gate hangs on the branch net that feeds its tap buffer, not on the
tap's root net, so that on a gated register's path the gate takes the place
of the tap buffer: a gated register and a free-running register of one
region are the same number of stages from the branch. The builder builds
each gate's tree from the gate, and the gate (ICGx1 in the RTL) is sized by
script to ICGx2 to ICGx5 for the first level of that tree. No repair step
sizes a gate again, because every ICG is on the don't-use list.

The top level's nets carry the rule ``clock_top``, 0.16 um wide with
0.072 um spacing on M6 and M7, the nearest width that the width table of
the technology LEF allows to twice the minimum. Clock nets that drive no
register take M6 and M7 (``flow/clock_layers.tcl``); nets that reach
registers stay on the signal range. The extraction and the flow's
estimates hold one resistance per layer, so no figure credits the wide wire
with less resistance (the wide wire record in ``runs/``).

The tree stage then global-routes the tree and balances it there
(``flow/clock_balance.tcl``). Each tap and each gate, with the registers
below it, is brought to within 6 ps of the latest tap's mean arrival at SS
by buffers (BUFx4, SLVT) ahead of it. A gate whose registers come later
than that is left as it is, because moving it up the top level takes its
clock ahead of the registers that launch its enable. Only then are these
clock points set, in this order, each on the same route:

* The core reset synchronizer, whose synchronous clear reaches every core
  register and which also drives the port ready outputs, moves to the
  free-running net near it that clocks it about 35 ps ahead of the mean of
  the ``clk_core`` port registers at SS. The leaf nets come too late for
  that lead, so the nets of the balance chains ahead of the leaf buffers
  are candidates too.
* In shift, ``scan_clk`` reaches the core registers through the core tree
  but the ``rx_clk`` and ``apb_pclk`` registers through the scan inputs of
  their own test muxes, which are about 300 ps earlier. Each of those two
  legs gets BUFx4 buffers (SLVT) ahead of its mux's scan input until the
  mean shift arrival of its registers is within one delay step (24 ps) of
  the core registers' mean. Otherwise shift hold from those domains into
  the core synchronizers misses by over 200 ps. No functional clock passes
  the legs.
* ``clk_core_out`` is driven from the free-running net on the egress port
  flops' clock paths (leaf nets, balance chains and the nets above them)
  that puts its edge closest to the middle of the earliest and the latest
  egress flop. Where the port is still early by more than half a buffer
  step, up to three BUFx2 go ahead of the clock-out buffer, and the
  buffer's size does the rest. The pin must lie within 30 ps of the
  earliest and of the latest egress flop, so the flops' own spread may be
  at most 60 ps, and the tree stage stops when either distance is larger.
* The SRAM clock pins stay off the builder's trees. Each ring pair and each
  FIFO bank (one register file) has a clock point of its own, a buffer
  (BUFx12f) at its clock pins, moved to the free-running net near it that
  clocks it about 60 ps ahead of the mean of the flops that launch its
  inputs, because the macros need 50 ps of hold on every input. The
  balance buffers are no candidates, since a BUFx4 that takes such a load
  slows its whole group.
* The scan chains are ordered by clock leaf.

Setup and hold are repaired after these steps, on the same global route.
Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67, LVT), which
the kit's list of cells to avoid otherwise bars with every other ``xp``
cell. At FF an HB4xp67 gives about 30 ps against 12 ps for a BUFx2, for
1.4 times its area, so fewer cells are needed.

Clock budget
~~~~~~~~~~~~

``clk_core`` leaves the PLL at ``u_clkrst.u_pll/clk_out`` and passes the
test mux (``u_clkrst.u_mux_core.u_mux``, AO22x2), which is placed just north
of the PLL, 6.6 um from the pin. A BUFx16f beside the mux
(``clkbuf_top_trunk_0``) and a second one 125 um further on
(``clkbuf_top_trunk_1``) carry it 253 um to the root buffer
(``clkbuf_top_0_``, BUFx24) near (208, 101) um. The root drives one H net to
the four level-2 buffers (BUFx24). Where the two taps of a level-3 node lie
more than 30 um from it, a level-3 buffer (BUFx24) stands at the node and
drives them. Five level-3 buffers drive ten of the 16 taps, and the level-2
buffers drive the other six directly. The tap buffers are BUFx16f.

Below each tap the tree builder made a local tree of BUFx16f. The tap drives
two or four level-A buffers, each level-A buffer drives up to 18 leaf
buffers, and each leaf clocks up to 30 registers (SDFHx1 LVT for 96% of
them). Tap 15 is the exception, because its 16 level-A buffers clock its 187
registers directly. The clock gates (ICGx2 to ICGx4) hang on the branch
net that feeds their tap buffer. Each gate drives two level-A buffers and
then leaf buffers. The SRAM clock points are BUFx12f buffers fed from the
input net of the nearest tap, four for the ring pairs (two ``clk`` pins each)
and nine for the FIFO banks (one 25 fF ``rclk`` pin each).

The nets above the taps are listed below. The farthest length runs from the
driver pin to the farthest load pin, and the total is the rectilinear
spanning tree of all pins of the net.

====================== ======= =========================================== ============= ==========
net                    driver  loads                                       farthest (um) total (um)
====================== ======= =========================================== ============= ==========
``clknet_top_trunk_0`` trunk 0 trunk 1                                     125.1         125.1
``clknet_top_trunk_1`` trunk 1 root                                        126.2         126.2
``clknet_top_0_``      root    4 level 2                                   132.4         404.4
``clknet_top_2_00``    level 2 1 level 3, 2 taps, 2 gates, 9 FIFO buffers  122.6         336.0
``clknet_top_2_01``    level 2 2 level 3                                   73.5          112.4
``clknet_top_2_10``    level 2 1 level 3, 2 taps, 8 gates                  55.8          137.9
``clknet_top_2_11``    level 2 1 level 3, 2 taps, 3 gates, 1 ring buffer   73.3          163.1
``clknet_top_3_000``   level 3 2 taps                                      32.4          63.0
``clknet_top_3_010``   level 3 2 taps, 3 gates, 1 ring buffer              78.4          166.8
``clknet_top_3_011``   level 3 2 taps, 3 gates, 1 ring buffer              44.2          119.0
``clknet_top_3_100``   level 3 2 taps                                      34.2          67.1
``clknet_top_3_111``   level 3 2 taps, 9 gates, 1 ring buffer              70.7          136.3
====================== ======= =========================================== ============= ==========

We budget this tree stage by stage at SS (0.63 V, 100 C) with the late
derate of the constraints (1.05 on cells and nets), on the rising edge. The
model is ``flow/trials/clock_budget.tcl``. It builds each path as a chain of
kit cells from the stage table at the top of the script, writes a netlist
and a SPEF, and times them in OpenSTA. The stage table follows the tree as
built. Its geometry was read with a small OpenROAD query from the tree
stage's first database of the trial.

* A wire is the Manhattan distance from the driver pin to the pin of the
  next cell on the path.
* The rest of the net (its spanning tree less that wire) is lumped at the
  driver as wire capacitance, and the net's other loads are tied there as
  real input pins.
* Nets that reach registers (the leaf nets) are taken on M2/M3. Every other
  clock net is taken on M6/M7, the clock layer range of the flow.
* Each wire is a distributed RC of five pi sections with the per-layer values
  of the platform's RC file at minimum width, and a layer pair takes the mean
  of its two layers. The extraction that signs off credits no resistance to
  the wide rule of the top level, and the flow's estimates are held to the
  same, so the model does not credit it either.
* The chain input has a 40 ps transition, taken from the lock arc of the PLL
  view because ``clk_out`` has no arc in the stand-in view.

The figures below come from::

   BUDGET_DIR=<scratch folder> sta -no_splash -exit flow/trials/clock_budget.tcl

run at the top of the repository with ``FLOW_HOME`` set to the flow
directory. The netlist and SPEF go to ``BUDGET_DIR`` (``/tmp`` if unset). The
script exits non-zero if a Liberty, a cell, a figure or one of its two
free-running paths is missing, or if a row of the table is malformed.

===== ========== ======== =======
layer width (um) ohm/um   fF/um
===== ========== ======== =======
M2    0.018      46.23    0.1845
M3    0.018      36.33    0.1540
M4    0.024      20.31    0.1894
M5    0.024      19.30    0.1716
M6    0.032      11.86    0.1761
M7    0.032      12.53    0.1470
===== ========== ======== =======

We model six paths. Tap 10 has the shortest path from the root (106.5 um,
through its level-2 buffer alone), and its nearest register is the earliest
end point of the tree. To find the latest, we timed the farthest register of
every leaf, free-running and gated (757 chains), in the same model. It is on
tap 0, whose path from the root (208.4 um, through a level-3 buffer) is
within 2.1 um of the longest (tap 14), at the end of a 49.4 um leaf wire.
The gated paths end at the latest leaf below ``g_lane[1]`` and below the head
gate of ``u_egress1``, both ICGx3. The SRAM paths end at the latest ring
pair (pair 2, ``g_ring[4]``) and the latest FIFO bank (bank 4, the farthest
from its feed).

Every path shares the stages from the PLL pin to the root. Arrivals are at
the input pin of the next cell, derated. The load is the whole net that the
stage drives, side branches included.

====== ============ ===== ========= ========= ========= ========= ============
stage  cell         layer wire (um) load (fF) cell (ps) wire (ps) arrival (ps)
====== ============ ===== ========= ========= ========= ========= ============
pll    PLL clk_out  M6/M7 6.6       1.6       0.0       0.1       0.1
mux    AO22x2 SLVT  M6/M7 2.4       2.7       28.7      0.1       28.9
trunk0 BUFx16f SLVT M6/M7 125.1     22.6      22.5      16.0      67.4
trunk1 BUFx16f SLVT M6/M7 126.2     22.7      27.4      16.2      111.1
====== ============ ===== ========= ========= ========= ========= ============

Nearest free-running register, tap 10:

====== =============== ===== ========= ========= ========= ========= ============
stage  cell            layer wire (um) load (fF) cell (ps) wire (ps) arrival (ps)
====== =============== ===== ========= ========= ========= ========= ============
root   BUFx24 SLVT     M6/M7 91.9      74.7      47.5      11.0      169.5
level2 BUFx24 SLVT     M6/M7 14.6      46.4      42.1      0.7       212.3
tap    BUFx16f SLVT    M6/M7 6.9       7.5       24.1      0.3       236.7
levela BUFx16f SLVT    M6/M7 21.8      25.0      25.6      1.1       263.4
leaf   BUFx16f SLVT    M2/M3 1.0       17.3      25.3      0.0       288.7
reg    SDFHx1 LVT, CLK                                               288.7
====== =============== ===== ========= ========= ========= ========= ============

Farthest free-running register, tap 0:

====== =============== ===== ========= ========= ========= ========= ============
stage  cell            layer wire (um) load (fF) cell (ps) wire (ps) arrival (ps)
====== =============== ===== ========= ========= ========= ========= ============
root   BUFx24 SLVT     M6/M7 132.4     74.7      46.5      19.5      177.1
level2 BUFx24 SLVT     M6/M7 43.7      86.6      53.7      3.3       234.0
level3 BUFx24 SLVT     M6/M7 32.4      14.9      34.1      2.0       270.2
tap    BUFx16f SLVT    M6/M7 28.3      22.8      26.6      1.7       298.4
levela BUFx16f SLVT    M6/M7 24.0      49.9      35.7      1.3       335.5
leaf   BUFx16f SLVT    M2/M3 49.4      22.4      29.2      8.8       373.5
reg    SDFHx1 LVT, CLK                                               373.5
====== =============== ===== ========= ========= ========= ========= ============

Gated register behind ``g_lane[1]``:

====== =============== ===== ========= ========= ========= ========= ============
stage  cell            layer wire (um) load (fF) cell (ps) wire (ps) arrival (ps)
====== =============== ===== ========= ========= ========= ========= ============
root   BUFx24 SLVT     M6/M7 54.3      74.7      47.9      4.6       163.7
level2 BUFx24 SLVT     M6/M7 73.5      22.9      34.6      7.3       205.5
level3 BUFx24 SLVT     M6/M7 62.2      40.3      35.5      5.5       246.6
gate   ICGx3 SLVT      M6/M7 11.2      14.4      40.5      0.5       287.5
levela BUFx16f SLVT    M6/M7 38.9      32.2      34.3      2.7       324.5
leaf   BUFx16f SLVT    M2/M3 52.8      24.8      28.2      9.8       362.6
reg    SDFHx1 LVT, CLK                                               362.6
====== =============== ===== ========= ========= ========= ========= ============

Gated register behind the head gate of ``u_egress1``:

====== =============== ===== ========= ========= ========= ========= ============
stage  cell            layer wire (um) load (fF) cell (ps) wire (ps) arrival (ps)
====== =============== ===== ========= ========= ========= ========= ============
root   BUFx24 SLVT     M6/M7 125.8     74.7      46.7      18.1      175.8
level2 BUFx24 SLVT     M6/M7 48.1      42.1      42.4      3.8       222.0
level3 BUFx24 SLVT     M6/M7 41.6      48.2      39.1      2.9       264.0
gate   ICGx3 SLVT      M6/M7 12.1      9.0       32.2      0.5       296.8
levela BUFx16f SLVT    M6/M7 14.7      19.9      28.1      0.7       325.5
leaf   BUFx16f SLVT    M2/M3 31.9      29.0      28.6      4.3       358.4
reg    SDFHx1 LVT, CLK                                               358.4
====== =============== ===== ========= ========= ========= ========= ============

SRAM clock pin, ring pair 2:

======= ==================== ===== ========= ========= ========= ========= ============
stage   cell                 layer wire (um) load (fF) cell (ps) wire (ps) arrival (ps)
======= ==================== ===== ========= ========= ========= ========= ============
root    BUFx24 SLVT          M6/M7 125.8     74.7      46.7      18.1      175.8
level2  BUFx24 SLVT          M6/M7 48.1      42.1      42.4      3.8       222.0
level3  BUFx24 SLVT          M6/M7 42.4      48.2      39.1      3.1       264.2
ringbuf BUFx12f SLVT         M6/M7 23.7      57.4      40.5      7.9       312.6
ram     fakeram7_64x256, clk                                               312.6
======= ==================== ===== ========= ========= ========= ========= ============

SRAM clock pin, FIFO bank 4:

======= ======================= ===== ========= ========= ========= ========= ============
stage   cell                    layer wire (um) load (fF) cell (ps) wire (ps) arrival (ps)
======= ======================= ===== ========= ========= ========= ========= ============
root    BUFx24 SLVT             M6/M7 132.4     74.7      46.5      19.5      177.1
level2  BUFx24 SLVT             M6/M7 122.6     86.6      52.6      17.7      247.3
fifobuf BUFx12f SLVT            M6/M7 3.8       25.6      32.5      1.2       281.0
regfile fakeregfile_64x64, rclk                                               281.0
======= ======================= ===== ========= ========= ========= ========= ============

The totals are set against the 350 ps limit and the 320 ps target. A margin
is the limit or target less the arrival.

============================== ============ ========== ===========
end point                      arrival (ps) to 350 ps  to 320 ps
============================== ============ ========== ===========
nearest register, tap 10       288.7        +61.3      +31.3
farthest register, tap 0       373.5        -23.5      -53.5
gated register, ``g_lane[1]``  362.6        -12.6      -42.6
gated register, ``u_egress1``  358.4        -8.4       -38.4
SRAM ``clk``, ring pair 2      312.6        +37.4      +7.4
SRAM ``rclk``, FIFO bank 4     281.0        +69.0      +39.0
============================== ============ ========== ===========

The registers spread over 84.8 ps (288.7 to 373.5 ps). The balance step that
follows brings every tap and gate group to within its tolerance of the
latest group's mean arrival, with buffers ahead of the group. The early taps
therefore do not lower the insertion, and the late paths set it. No pin
exceeds its slew or capacitance limit.

The budget misses the limit by 23.5 ps at the farthest register of tap 0, and
the target by 53.5 ps. Of its 373.5 ps, the mux and the trunk take 111.1 ps
before the root, the root and level 2 take 122.9 ps, level 3 and the tap
64.4 ps, and level A and the leaf 75.1 ps. The root and the level-2 buffer of
the west quarter limit it.

* The root drives 74.7 fF (404 um of net and four BUFx24 pins) in 66.0 ps with
  its wire.
* ``clknet_top_2_00`` carries the nine FIFO clock buffers and two gates
  besides its three tree loads, over 336 um, so its buffer takes 57.0 ps into
  86.6 fF. The other level-2 buffers drive 23 to 46 fF.
* Each trunk repeater takes 38.5 to 43.7 ps for 125 um. The other stages
  take 28 to 38 ps each.

Each what-if below changes one thing in the geometry of the stage table, and
the farthest register of every leaf is timed again. The shorter trunk keeps
the PLL pin, mux and first repeater together and moves them 127 um nearer the
root, so that the first repeater drives the root directly.

============================================ ======================= ============
change                                       latest end point        arrival (ps)
============================================ ======================= ============
none, as built                               tap 0                   373.5
trunk 127 um shorter, one repeater fewer     tap 0                   330.0
no level-3 buffers                           tap 2                   353.8
no FIFO clock buffers on ``clknet_top_2_00`` ``g_lane[1]``           362.6
no tap buffers                               ``u_egress1`` head gate 378.6
BUFx24 trunk repeaters                       tap 0                   381.5
============================================ ======================= ============

The shorter trunk gains most. It takes 43.5 ps off the latest register and
brings it to 330.0 ps, inside the limit but 10.0 ps over the target. That
needs the PLL about 127 um nearer the root, which is a floorplan change.
Within the tree, the largest gain is one buffer level fewer above the taps.
Without the level-3 buffers (``top_reach_um`` in ``flow/clock_top.tcl``
above the widest reach, 48.9 um) the latest register gains 19.7 ps, and tap
2 at 353.8 ps is still 3.8 ps over the limit. Its level-2 net then also
carries the taps below the old level-3 buffer and rises to 97.3 fF. With the
FIFO buffers off ``clknet_top_2_00`` the tap 0 path gains 14.6 ps, but
``g_lane[1]`` is then the latest at 362.6 ps.

The ring-pair clock arrives at 312.6 ps and the FIFO bank at 281.0 ps.
Against the free-running registers that is from 23.9 ps after the earliest
to 60.9 ps ahead of the latest for the ring pair, and from 7.7 to 92.5 ps
ahead for the FIFO bank. The SRAM step later moves each clock point to the
net that gives it about 60 ps of lead over its own launch registers, so
these figures are where that step starts, not where it ends.

A clock gate takes its clock from the branch net ahead of its tap, so it is
well ahead of the registers that launch its enable. We time the enable
from a free-running SDFHx1 (LVT) at the latest register clock, through two
AND2x2 (LVT) and 30 um of M2/M3, to ``ENA`` of each ICGx3. Both clocks take
their latency and transition from the chains, so the common part of the tree
cancels.

=================================== =============== ==================
enable path (ps)                    ``g_lane[1]``   ``u_egress1`` head
=================================== =============== ==================
launch register clock               373.5           373.5
gate clock                          246.6           264.0
gate ahead of the launch register   126.9           109.5
clock to ``QN``                     61.4            61.4
two gates and 30 um                 60.4            60.4
setup at ``ENA``                    44.3            44.8
setup uncertainty                   29              29
slack                               638.0           654.9
=================================== =============== ==================

The lane gate's enable therefore has 759.8 ps, the 960 ps cycle less the
uncertainty, the setup and the gate's lead, which is 79% of the cycle. The
path uses 121.8 ps of it.

With the resizer's default clock wire (51.4 ohm/um and 0.1445 fF/um) on every
wire, the latest register arrives at 541.6 ps, so that value is not used for
this tree. With a 0 ps transition at the chain input, which is what STA gives
``clk_out`` in the stand-in view, every end point is 4.8 ps earlier. With
every wire taken to the farthest load of its net instead of to the next cell
on the path, the latest register arrives at 389.8 ps and the nearest at
303.0 ps. Most of that comes from the 122.6 um of ``clknet_top_2_00`` out to
its farthest FIFO buffer.

The model leaves out the following:

* Wires run straight from pin to pin. Detours around the macros (some
  branches into the ring block are routed around the ring macros) and vias
  are not modelled, and every wire is at minimum width.
* The rest of each net is lumped at its driver. That overstates the driver's
  load, because its resistance is ignored, and leaves out the transitions of
  the side branches. The spanning tree is also longer than a routed Steiner
  tree.
* The geometry is that of the tree stage's first database. The balance step,
  the SRAM moves and the repair come later and change the loads of several
  nets.
* One register is timed for each leaf, the farthest by distance. Only the
  rising edge with the late derate is timed.
* The clock inverters on some level-A and leaf nets (217 in all) count as
  input pins only. The SRAM views are typical only, and only their pin
  capacitance is used.

Clock tree limits
~~~~~~~~~~~~~~~~~

The insertion delay from the PLL output to every register and SRAM clock
pin is at most 350 ps at SS, with a target of 320 ps.

The skew limit comes from the hold budget of the shortest register paths at
FF. A scan flop (SDFHx1, LVT) gives 32 ps from clock to output at a light
load and one gate adds about 8 ps. Its data input needs about 7 ps of hold,
and the hold uncertainty is 10 ps. That leaves 23 ps at FF for a capture
clock that arrives later than the launch clock. Clock buffers (BUFx12f,
SLVT) are 0.62 times as slow at FF as at SS, so the spread of ``clk_core``
at SS is held as follows. Two kinds of sink lead on purpose and have
windows of their own.

=============================== ============================================ ===========
sinks                           measure at SS, late arrival                  limit
=============================== ============================================ ===========
registers, gated ones included, spread of the arrival                        40 ps
except the core reset
synchronizer
SRAM clock pins                 lead over the mean of the registers that     45 to 75 ps
                                launch their inputs
core reset synchronizer         lead over the mean of the egress port flops  30 to 40 ps
                                (midway between early and late)
=============================== ============================================ ===========

A wider register spread is paid for with hold buffers on the short paths
between the early and the late registers.

Resets
------

There are two reset sources.

* ``rst_n`` (port, asynchronous, active low) resets every domain.
* The core reset resets the core domain and the FIFO unit (writer, pointers
  and reader). It is asserted by ``rst_n``, by PLL lock low, by
  ``CTRL.PLL_EN`` at 0, or by ``CTRL.CORE_RESET`` at 1.

Each domain has its own reset synchronizer, asserted at once and released
after two edges of its clock. The counters and their snapshot logic in the
core and ``rx_clk`` domains have a second synchronizer that follows
``rst_n`` alone, so a core reset keeps the counts. The core reset is synchronized into
``rx_clk`` for the writer. The core domain leaves reset only when its
request has ended and the writer's release has come back through a
synchronizer, so both FIFO pointers start from 0 together. ``rx_clk`` must
therefore run for the core to leave reset.

======================= ====================================================
reset                   effect
======================= ====================================================
``rst_n``               everything, including registers and all counters;
                        the PLL is disabled (``CTRL.PLL_EN`` returns to 0)
core reset              FIFO emptied, pipeline and rings emptied, every
                        egress request in service cancelled without
                        ``rsp_last``; registers and every counter keep
                        their values
======================= ====================================================

A core reset loses every record in the FIFO and the rings, committed or
not. It never replays or duplicates one: after release both FIFO pointers
are 0 and the writer takes only whole packets from the next sop.
``occ_valid`` falls as soon as the core reset is asserted, asynchronously,
and rises with the core's release, so the handler cluster can tell a reset
from an idle port. No port accepts a transfer while the logic behind it is
in reset: ``egP_req_ready`` is low, ingress packets are dropped and counted
as idle, and ``apb_pready`` is low while the APB domain is in reset.

APB never waits on ``clk_core``. Registers, status and the counter copies
are read in the APB domain at zero wait states, before the PLL is enabled
and during a lock loss.

Minimum lengths. ``rst_n`` must stay low for at least 40 ns (four
``apb_pclk`` cycles), which covers two edges of every clock and the
snapshot handshakes. A core reset through ``CTRL.CORE_RESET`` lasts at least
one APB write, 20 ns, which covers two edges of ``rx_clk`` and ``clk_core``.
Lock loss of any length asserts the core reset.

With ``test_mode`` at 1, each domain's reset comes straight from ``rst_n``
and lock is ignored, so capture is never held in reset by the bypassed PLL.
``occ_valid`` and the egress ports' ready follow the same bypass. The
status paths are not bypassed: ``STATUS.CORE_UP`` and the writer's view of
the core still follow the core reset request, which includes lock, so a
functional run in test mode enables the PLL first.

Test
----

The design is full scan in 16 chains: one on ``rx_clk``, one on
``apb_pclk`` and 14 on ``clk_core``, stitched by placement after synthesis.
Every flop but the synchronizer stages uses a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. Clock gates (ICGx1, SE tied to
``scan_en``) sit on each ring's staging register, on each lane register and
on the egress skid entries, and two more on the scanner's header-field
registers. In shift mode the PLL is bypassed and every domain is clocked by
``scan_clk``.

Floorplan
---------

The die is a rectangle of aspect 2:1, long edge north, sized from 50%
utilization of cells, taps and macros. The first synthesis gives the cell
area; the layout record in ``runs/`` gives the outline it led to.

* North edge: ingress pins in the west half in MAC byte order, egress and
  occupancy pins and ``clk_core_out`` in the east half in the cluster's
  order, on M5 and M7.
* West edge: APB and ``rst_n``. South edge, east of the PLL halo:
  ``pll_ref_clk`` and the scan pins.
* The FIFO bank stands under the ingress pins in two rows of facing pairs.
  The reader, parser, scanner and lanes fill the west part below it.
* The eight rings stand in the east in two rows, R0 R1 R4 R5 and R2 R3 R6
  R7, as facing pairs around the channels chA (rings 0 to 3) and chB
  (rings 4 to 7). Each channel holds its rings' merge, staging registers,
  mark stores, ring control and read registers.
* The PLL sits at the south-west corner with a 4 um cell-free halo, its
  pins on the north side. No core strap crosses it. VDDA and VSSA come from
  two bumps above it through an M8 and M9 patch.
* Macros are placed N or FN only, since their pins are all on one vertical
  edge (M4), with each pair's pin edges facing a shared channel.
* Signals use M1 to M7; M8 and M9 carry power.

Power
-----

Rails on M1 and M2, straps on M5 and M6, a mesh on M8 and M9, and macro
grids over the SRAMs. VDD and VSS come from an assumed bump array, 50 um
apart for each rail, each bump a 16 um pad whose footprint on the M9 straps
is a power source. For IR analysis each ring macro draws 4 mW, each FIFO
macro 1.5 mW and the PLL 3 mW on VDDA. The limits are a 3% static drop on
VDD and VSS and 2% on VDDA.

Known limits
------------

* Records longer than 64 bytes run at 32 bytes per cycle per ring.
* The FIFO writer credits a frame with the reads that the core's recent
  pace promises. A frame taken so is cut mid-way when the core slows
  during it, as when long records follow short ones into a full FIFO.
* At ``LANES`` = 2 records of 36 to 44 bytes over two rings would run below
  line rate; the design is built at ``LANES`` = 1.
* A grant that takes an open word closes it with its trailing pad, so a
  ring that is drained faster than its packets fill words still reads pad
  dwords.
* Two handlers drained at line rate exceed the rings' single ports.
* The bound of 14 cycles from the FIFO read of a packet's last beat to its
  count rests on the reader's estimates of the scan work ahead, which
  are not a bound on the windows of each beat. Some mixes of short and
  long records miss it by one or two cycles: 15 of 135,020 random packets
  at ``LANES`` = 1 and 50 at ``LANES`` = 3, at most 16 cycles (see
  Latency). A count that bounds every beat's windows would cost line rate
  for records of 48 to 64 bytes.
* A lock loss or core reset loses the contents of the FIFO and the rings,
  and the packets lost so are not counted.
* ``rx_clk`` must run for the core to leave reset.
* The PLL's lock output must be free of glitches shorter than a flop's
  minimum pulse width.
* Frames are at most 9,216 bytes. A packet that brings one ring more than
  64 ring words (2 KB) is always dropped as ring full. A packet with 2 KB
  of records for an empty ring (occupancy 0, every granted word read and
  no earlier packet on its way to it) starts at dword 0 and fits, also
  right behind a discarded packet.
* A 2 KB packet that continues a word left open by the packet before it,
  or that the scanner placed by the old fill before it learned of a close,
  needs 65 ring words and is dropped as ring full. Its discard restarts
  the ring, so it does not pass its position on to the packet after it.
  The open word that the discard writes back is read from the copy while
  the next packet writes.
* A ring's reads of full words wait while it writes, and a packet of long
  records writes a word every cycle. Full words of an earlier packet then
  stay unread through that packet and count against its room, so a 2 KB
  packet that follows another packet for its ring back to back can be
  dropped as ring full even when those words were granted. A partly
  filled last word of the earlier packet is read from the copy beside the
  writes.

RTL freeze
----------

The RTL is frozen from commit ``5014e7e``, after the changes that the
placement runs (scanner field registers, per-ring END and commit, port
enable) and the latency bench (paced read credits) called for. Later
changes need a reason from a report, a review or a failing test, given in
the commit that makes them. The outline that 50% utilization gives from the
frozen RTL's placement is the floorplan's own: core 371.52 x 183.6 um
(68,211 um2) and die 375.84 x 187.92 um (70,628 um2), from 18,584 um2 of
standard cells, 213 um2 of taps and 15,306 um2 of macros.
