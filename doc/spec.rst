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

At the end of a committed packet, a ring whose last ring word is partly
filled (1 to 7 dwords) is closed with a pad that fills the rest of the ring
word. The pad's first dword is a header with length ``4 x (8 - fill)``
bytes (4 to 28, below the record minimum), handler equal to the ring and
PAD set. Its other dwords are zero. A pad carries no start mark. A reader
that walks a ring word by record lengths skips a header with PAD set to the
end of the ring word.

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
rde_fifo_wr   rx_clk         input register, Gray write pointer, overflow
rde_fifo      both           nine register files, pointer synchronizers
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
9     rde_ring                       committed tail (at the END slot)
10    rde_ring, rde_egress           occupancy register, then ``occ_words``
===== ============================== ==========================================

FIFO writer
~~~~~~~~~~~

The writer registers the MAC inputs, then writes one FIFO entry per valid
beat. An entry holds 576 bits: data in 511:0, then sop (512), eop (513),
err (514), empty (520:515), abort (521) and zeros in 575:522.

The writer keeps one entry in reserve. A packet whose sop finds fewer than
two free entries is dropped whole and counted as an overflow. A packet that
runs out of room mid-way writes its next beat into the reserved entry as an
abort beat (eop and abort set, data of that beat kept) and drops the rest of
the packet. The core discards an aborted packet without counting it again.
The free count uses the write pointer and the read pointer synchronized into
``rx_clk``, which is stale by up to three cycles, so the writer never
overwrites an unread entry.

While the FIFO unit is in reset the writer holds its pointer at 0 and drops
every beat. A packet in flight when the reset starts is cut, and is lost
with the FIFO contents without a count. After release the writer starts at
the next sop. Disabling the engine (``CTRL.ENABLE`` at 0) only refuses new
packets at their sop: a packet already accepted is written to its end and
the pointers are kept. Each sop refused during reset, while disabled or
before the core is up counts one ``DROP_IDLE``. A sop inside an open frame
is a MAC framing error: the writer closes the open frame with an abort beat,
which the core discards without a count, and refuses the new frame, which
counts one ``DROP_OVERFLOW`` (or ``DROP_IDLE`` while refusing).

FIFO reader
~~~~~~~~~~~

The reader reads one entry per cycle when the FIFO is not empty and more
read credits are left than it holds in reserve. There are six credits. A
credit is spent at each read and returned when the scanner pops a beat from
its queue or when the parser swallows a beat that carries nothing for the
scanner. The loop from read to return is about six cycles, so six credits
carry the MAC's average of 0.75 beat per cycle with margin. The scanner can
briefly take one beat per cycle (32-byte records on two rings), which the
queue's backlog then covers. The scanner queue has six entries, so it never
overflows.

The reserve keeps the scan work queued ahead of a read to a few cycles,
because a queued beat waits for every window of the beats before it. The
reader counts the windows that the scanner spends on each full beat (region
dwords 0 to 15), 1 to 4 windows, each scanner cycle that runs a window
without a pop being one more. The pace is the sum over two full beats in a
row. The first and last beats of a packet are left out, because their
short regions and the END slot say nothing about the records. At each pop
of a full beat the reserve is set as follows:

=============================== ======== ===================================
condition                       reserve  typical traffic
=============================== ======== ===================================
last two paces 7 or more        4        16-byte records
last two paces 5 or more        3        records of 20 to 28 bytes
last three paces 4 or more      1        long records, 8 dwords per window
otherwise                       0        records of 48 bytes or more
=============================== ======== ===================================

A moderate pace must hold for three paces, because the short windows at
the start of a packet often give two paces of 4 in a row.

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
consumes it to its end and sends the END slot with a discard. When the
packet's last beat has been consumed, the next cycle is the packet's END
slot. At END a record still in flight (*rem* above 0) has overrun the UDP
datagram, and the packet is discarded. After END every ring's fill is 0,
whether the packet was committed (the pad closes each ring word) or
discarded (tails return to ring-word boundaries).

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
``sc_lane_start[k]``  1      the segment opens a record (never on lane 0)
``sc_end``            1      END slot: no lane is valid
``sc_discard``        1      with ``sc_end``: discard the packet
``sc_reason``         3      with ``sc_discard``: parser reasons, or 5 record
===================== ====== ==================================================

Lanes
~~~~~

Lane *k* places its segment in an 8-dword vector at ring positions
``(rot + i) mod 8`` for dword *i* of the segment, with a mask of the
positions used and a start mark at position ``rot`` when the segment opens
a record. The lane register is clock-gated by the lane's valid.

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
in ring words, and the ring's fill. A slot that brings the fill of a ring to
8 or more writes one ring word. Before it does, the ring must have room: the
speculative tail after the write, less the ring's free head, must not exceed
64 ring words. The free head comes from the ring two cycles late, so the
test is conservative. When a ring has no room, packet control kills every
later lane of that packet to that ring, marks the packet as ring full, and
discards it at END. No unread word is ever overwritten.

At the END slot packet control decides: discard when the scanner says so or
the packet hit a full ring (including the room for a pad), commit otherwise.
It sends ``pk_end`` and ``pk_commit``, one bit per ring, with the lane
registers of the same cycle, updates its tails and counts the outcome.
``PKT_GOOD``, ``REC_GOOD``, ``DROP_MAC_ERR``, ``DROP_FILTER``,
``DROP_MALFORMED``, ``DROP_RECORD`` and ``DROP_RING_FULL`` live here, in the
core domain. An abort is discarded without a count.

Only a ring that holds words or a partial word of the packet (speculative
tail apart from the committed tail, or fill above 0) gets the END. For any
other ring the END would change nothing, and its staging clock stays off.

Crossbar and channels
~~~~~~~~~~~~~~~~~~~~~

The rings stand in two channels: chA holds rings 0 to 3 and chB rings 4 to
7. Each ``rde_xbar`` instance registers every lane at its channel (the
transport stage), and each of its rings has its own END and commit flops,
so that no end net reaches all four rings. It then forms for each ring the
OR of the lanes whose ring matches: data, mask and marks.

Ring
~~~~

A ring keeps, in ring words modulo 128:

======================= ======================================================
pointer                 meaning
======================= ======================================================
speculative tail        next ring word to write
committed tail          end of the last committed packet
grant head              next committed word to grant to a request
free head               oldest word that a granted request has not yet read
======================= ======================================================

and the fill (0 to 7 dwords) of the staging register. Occupancy is the
committed tail less the grant head, 0 to 64. Room is 64 less the speculative
tail plus the free head.

Each cycle the merged input, placed at its ring positions, joins the staging
register. When fill plus the new dwords reaches 8, the staging dwords below
the fill and the new dwords at or above it form one ring word, which is
written at the speculative tail, and the new dwords below the fill stay as
the next staging contents. The marks are written to the mark store (8 flops
per ring word) at the same address. At a commit END with fill above 0 the
ring writes the staging word with the pad. At a discard END it clears the
staging register and returns the speculative tail to the committed tail.
The committed tail moves at the commit END, after the pad.

Writes always win the macro port. A read goes in a cycle without a write.
The END flush is a write like any other, so a read and a flush never meet.

Grants. A request arrives with a port, a ring and a word count. The count
is taken as 64 when above 64. The grant is the smaller of the count and
the occupancy, from the grant head, and the grant head moves past it at
once. A count of 0, or an empty ring, gives one response with
``rsp_none``. When both ports request one ring in one cycle, port 0 is
granted first and port 1 gets the words after port 0's range. Each port has
at most one request in service, so a ring holds at most one range per port.

Reads. Each cycle without a write, the ring reads the next word of one of
its ranges, taking the two ports in turn when both have words left and
neither is stopped by its egress. Reads of two ports on one ring therefore
alternate word by word, and a port held off by ``rsp_ready`` never stalls
the other. The free head is the oldest unread word of the active ranges, or
the grant head when there is none, so the words of a range that waits
behind a stopped port are never freed.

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
window at stage 5. The last window of the packet is followed by its END slot
one cycle later, which commits at the ring at stage 10, so the occupancy
register holds the new count at stage 11 and ``occ_words`` at stage 12.
Two cycles are spare for a beat held in the scanner queue. The reader's
reserve keeps the queue that short when the scanner needs several windows
per beat (16-byte records, or records over eight dwords in one ring). The
reserve follows the pace of the last beats, so a packet whose last beats
scan much more slowly than the beats read just before them can still wait
longer. This path is therefore measured, not assumed. The project's own
bench around the core pipeline measures it for the nearest and the farthest
ring:

============================================== ========
case                                           cycles
============================================== ========
idle, one packet at a time                     12
16-byte records, beats held in the queue       12
48-byte records at line rate                   12
1 KB record behind a backlog of 1 KB records   14
============================================== ========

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
bytes that go to at least two rings, which is line rate. The batch and
protocol headers and the END slots take less than the header bytes save.

A ring takes at most eight dwords (32 bytes) per cycle. Records longer than
64 bytes spend most windows inside one ring, so a run of long records
advances at 32 bytes per cycle. The deficit is 16 bytes per cycle, so the
4 KB FIFO absorbs a burst of about 12 KB of long records before it drops. Holding a third of a 1 KB record per ring to lift this would cost
about 22,500 flops and is not built. Records of 36 to 44 bytes over two
rings fall below line rate at ``LANES`` = 2, because the ninth-dword
rule cuts every window at the second record, and at ``LANES`` = 3 the same
rule holds windows to 8 or 9 dwords. At ``LANES`` = 1, the value built,
line rate is promised from 48 bytes only, so these sizes are outside it.
A packet's last window is usually
short and its END slot takes a cycle of its own, so packets with few records
(one to three short records per frame) also fall below line rate. A ring's
single macro port serves writes and reads, so two rings that take records
at line rate and are drained at once need 1.5 accesses per cycle each; line
rate over two handlers holds only for bursts that fit the rings. These are
misses against the requirements, measured by the testbench and listed as
open.

``FIGURE line_rate_pct`` is the share of offered record bytes that reach
the egress ports in the workload run, in which the MAC sends back-to-back
beats, the records are of the smallest line-rate size, handlers go round
the eight rings and both ports drain. A deficit overflows the FIFO within
a few hundred beats and shows as dropped bytes.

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
below it, is brought to within 6 ps of the latest one's mean arrival at SS
by buffers (BUFx4, SLVT) ahead of it. Only then are these clock points set,
in this order, each on the same route:

* The core reset synchronizer, whose synchronous clear reaches every core
  register and which also drives the port ready outputs, moves to the
  free-running net near it that clocks it about 35 ps ahead of the mean of
  the ``clk_core`` port registers at SS.
* ``clk_core_out`` is driven from the free-running net near its port that
  puts its edge closest to the mean of the egress port flops.
* The SRAM clock pins stay off the builder's trees. Each ring pair and each
  FIFO bank (one register file) has a clock point of its own, a buffer
  (BUFx12f) at its clock pins, moved to the free-running net near it that
  clocks it about 60 ps ahead of the mean of the flops that launch its
  inputs, because the macros need 50 ps of hold on every input.
* The scan chains are ordered by clock leaf.

Setup and hold are repaired after these steps, on the same global route.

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
* At ``LANES`` = 2 records of 36 to 44 bytes over two rings would run below
  line rate; the design is built at ``LANES`` = 1.
* Packets of one to three short records fall below line rate.
* Two handlers drained at line rate exceed the rings' single ports.
* A lock loss or core reset loses the contents of the FIFO and the rings,
  and the packets lost so are not counted.
* ``rx_clk`` must run for the core to leave reset.
* The PLL's lock output must be free of glitches shorter than a flop's
  minimum pulse width.
* Frames are at most 9,216 bytes. A packet that brings one ring more than
  64 ring words (2 KB) is always dropped as ring full.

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
