KIENSA-RDE interface
====================

These notes give what is seen at the ports and registers of ``kiensa_rde``,
fully enough to verify the block from outside. Formats, drop reasons and
internal stages are in the specification.

Ports
-----

================================ ===== ====== =============================================
port                             dir   bits   meaning
================================ ===== ====== =============================================
``rx_clk``                       in    1      MAC clock, 781.25 MHz
``rx_valid``                     in    1      a beat this cycle; no backpressure
``rx_sop``                       in    1      first beat of a frame
``rx_eop``                       in    1      last beat of a frame
``rx_err``                       in    1      with eop: the MAC found an error
``rx_empty``                     in    6      with eop: unused bytes at the end of the beat
``rx_data``                      in    512    byte 0 in bits 7:0
``egP_req_valid``                in    1      request, P is 0 or 1
``egP_req_ready``                out   1      the port takes a request this cycle
``egP_req_ring``                 in    3      ring to read
``egP_req_words``                in    7      ring words wanted; 0 gives none, above 64 is 64
``egP_rsp_valid``                out   1      a response word
``egP_rsp_ready``                in    1      the cluster takes it
``egP_rsp_data``                 out   256    dword j in bits 32j+31:32j
``egP_rsp_sop``                  out   8      bit j: a record starts at dword j
``egP_rsp_last``                 out   1      last word of the response
``egP_rsp_none``                 out   1      the response has no data (with last)
``occ_words``                    out   56     ring h at bits 7h+6:7h, occupancy 0 to 64
``occ_valid``                    out   1      low while the core is in reset
``clk_core_out``                 out   1      the core clock, for the handler cluster
``apb_pclk``                     in    1      100 MHz
``apb_psel``, ``apb_penable``,   in    1      APB
``apb_pwrite``
``apb_paddr``                    in    12     byte address
``apb_pwdata``                   in    32
``apb_pstrb``                    in    4      byte enables of a write
``apb_prdata``                   out   32
``apb_pready``                   out   1      high outside reset; zero wait states
``apb_pslverr``                  out   1      unmapped address, or a write to a read-only one
``rst_n``                        in    1      asynchronous reset, active low
``pll_ref_clk``                  in    1      156.25 MHz PLL reference
``scan_clk``                     in    1      test clock
``scan_en``                      in    1      shift enable; 0 in function
``test_mode``                    in    1      PLL bypass and reset bypass; 0 in function
``scan_in``                      in    16     chain inputs
``scan_out``                     out   16     chain outputs
================================ ===== ====== =============================================

Egress and occupancy ports are timed to ``clk_core_out``; ingress to
``rx_clk``; APB to ``apb_pclk``.

Ingress
-------

The MAC sends one beat per ``rx_clk`` cycle with ``rx_valid``, and may
leave gaps inside and between frames. A frame is the beats from sop to
eop; ``rx_empty`` counts the unused bytes at the top of the eop beat. A
frame of one beat has sop and eop together. Beats outside a frame are
ignored. The engine never applies backpressure: a frame that does not fit
is dropped whole and counted.

Records leave in ring order: within one ring, records appear in the order in
which they arrived, and a packet's records are either all committed or none.
Across rings the order is free.

Egress
------

A request is taken on a cycle with ``req_valid`` and ``req_ready`` high.
Its fields are read at that edge and may change while ``req_ready`` is low.
``req_ready`` is low while the port has a request in service, while the core
is in reset, and in the first cycle after a request is taken. A taken
request is granted at once: it gets the oldest ungranted committed words of
its ring, up to its count. ``occ_words`` changes at the third clock edge
after the one that takes the request, so a sample at the fourth edge shows
the drop.

The last word that ``occ_words`` counts can be partly filled, with a pad
at its end. Until a grant takes it, the next packets for the ring add
their records to it in place of the pad. From the cycle in which a packet
that is not yet committed fills that word until that packet's end, the
word is held back, so a request then gets one word fewer than
``occ_words`` shows (or ``rsp_none`` when that leaves none). After a grant
takes the open word, or after a discarded packet, the ring starts again at
dword 0 of a new word. After a grant, dwords that were already on their way
to the ring open the word with a leading pad. A discard leaves no pad. The
specification's Pad section gives the rule and the pad format.

The response is one ``rsp_valid`` word per granted ring word, in ring order,
each with the record-start marks of its dwords, and ``rsp_last`` on the
last. A request that gets no word (count 0, or an empty ring) gets one word
with ``rsp_none`` and ``rsp_last`` and zero data. A word is held until
``rsp_ready``; ``rsp_valid`` never falls without a transfer, except at a
core reset.

When the two ports meet on one ring:

* requests taken in one cycle are granted port 0 first, so port 1 gets the
  words after port 0's range;
* the two ranges are disjoint and are read word by word in turn, so each
  port's first word comes within the latency limit;
* a port with ``rsp_ready`` low holds only its own range, and the other
  port's words keep flowing;
* the ring's space is freed only up to the oldest word that is still unread
  in either range, so new packets never overwrite a granted word.

A read and a write on one ring's macro in one cycle cannot meet: the write
(including the pad at the end of a packet) takes the cycle and the read goes
in the next free one. Two kinds of response word do not wait for a free
cycle: a ``rsp_none`` word, and a ring's last committed word when it is
partly filled, which the ring also keeps in a register. The latency limit
of 7 cycles applies without write contention.

Occupancy ``occ_words`` counts, for each ring, the committed ring words that
are not yet granted. It rises when a packet is committed and falls when a
request is granted. It reads 0 from the first clock edge of a core reset.

Core reset seen at the ports. When the core reset is asserted,
``occ_valid`` falls at once. Every request in service is cancelled: its
remaining words and its ``rsp_last`` never come, and ``rsp_valid`` falls.
Both rings and FIFO are emptied. After release ``occ_valid`` rises,
``occ_words`` reads 0 and ``req_ready`` rises. A cluster that saw
``occ_valid`` fall discards a partial response, and ignores ``rsp_valid``
and ``occ_words`` while ``occ_valid`` is low: a word can still be offered
at the first clock edge of a reset.

Registers
---------

The registers are 32 bits wide at 4-byte addresses. Reads and writes take
two ``apb_pclk`` cycles (setup and access) with ``apb_pready`` high.
``apb_pstrb`` masks the bytes of a write. An unmapped address reads 0 with
``apb_pslverr``; a write to a read-only register changes nothing and gives
``apb_pslverr``.

======= ============== ===== ============ ==============================================
address name           type  reset        fields
======= ============== ===== ============ ==============================================
0x000   ID             RO    0x4B524445   block identifier
0x004   CTRL           RW    0x0          0 ENABLE, 1 PLL_EN, 2 CORE_RESET
0x008   PLL_CFG        RW    0x314        6:0 FB_DIV (20), 11:8 REF_DIV (3)
0x00C   STATUS         RO    0            0 LOCK, 1 CORE_UP
0x010   UDP_PORT       RW    0x4B52       15:0 UDP destination port
0x020   PKT_GOOD       RO    0            packets committed
0x024   REC_GOOD       RO    0            records committed
0x028   DROP_MAC_ERR   RO    0            packets dropped, MAC error
0x02C   DROP_FILTER    RO    0            packets dropped, filter
0x030   DROP_MALFORMED RO    0            packets dropped, malformed headers
0x034   DROP_RECORD    RO    0            packets dropped, bad record
0x038   DROP_RING_FULL RO    0            packets dropped, ring full
0x03C   DROP_OVERFLOW  RO    0            packets dropped, FIFO overflow
0x040   DROP_IDLE      RO    0            packets dropped, disabled or in reset
======= ============== ===== ============ ==============================================

Bits outside the listed fields read 0, and writes to them are ignored.

``ENABLE`` lets ingress in from the next sop. ``UDP_PORT`` is changed only
while ``ENABLE`` is 0, and ``PLL_CFG`` only while ``PLL_EN`` is 0.
``LOCK`` is the PLL lock and ``CORE_UP`` is high when the core domain is out
of reset; both pass a synchronizer.

Counters 0x020 to 0x038 count in the core domain, and 0x03C and 0x040 in the
``rx_clk`` domain. Each is 32 bits and wraps. A read returns the APB copy,
which is refreshed from the counting domain by request and acknowledge, a
whole domain at a time from one cycle of that domain, about every eight
``apb_pclk`` cycles. A read in the cycle of a refresh returns the copy
before it. A count therefore appears in its register within 200 ns after
the event. While the counting domain is unclocked, the copy holds its
last value. A core reset leaves every counter as it is; only ``rst_n``
clears them.

A read of a counter never stalls the bus: APB accesses complete in their
two cycles before the PLL is enabled, during a lock loss and during a core
reset.
