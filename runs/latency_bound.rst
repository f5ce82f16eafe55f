Latency bound from FIFO read to occupancy
=========================================

The bound of 14 cycles from the FIFO read of a packet's last beat to the
``occ_words`` change that counts it held on the latency bench's cases, but
not on a last beat of four record starts behind other beats, nor on random
mixes of record sizes. This record covers the causes, the three RTL
changes and what they measure. The RTL before is ``3f7a37b`` and after is
``b15bbd5``. Nothing of it has been placed.

Causes
------

We measured with a private copy of the latency bench (not in the
repository). It adds IPv4 options, times every ring of every committed
packet, and records how long each last beat waits at the head of the
scanner queue past the fifth cycle after its read. Three causes showed.

* The pipeline left two spare cycles in the bound, so a last beat of four
  windows (four 16-byte records at ``LANES`` = 1) met it only with no wait
  at all.
* The reader's sum of estimates assumed a busy scanner. Beats still in the
  macro, the read register or the parser start their windows only as they
  reach the queue. With two beats of four starts read back to back into an
  idle engine, the last beat was read one cycle after the beat before it
  and waited three cycles behind it (16 cycles). A single beat of four
  starts that found the scanner free gave 14 cycles before the changes.
* The estimates fall short for records longer than eight dwords over
  several rings, which take a window per eight dwords while the writer
  counts their starts. Records of 72 to 256 bytes ahead of a last beat of
  four starts gave 15 to 17 cycles at ``LANES`` = 1.

Changes
-------

* ``occ_words`` is registered from the committed tail less the grant head
  (``ready_words`` of each ring) instead of from the ring's occupancy
  register, which takes a cycle off every commit (``dcc3d5b``). Grants
  still use the registered occupancy, so the grant logic, the open-word
  lock and the close are unchanged, and a grant still shows at the third
  edge after the request is taken. A word counted in ``occ_words`` is
  grantable by the time a request made on it reaches its ring.
* A last beat is also held while the beats read in the last one, two,
  three or four cycles have estimates above 1, 2, 3 or 4 windows in sum
  (``77395b6``). The test is registered beside the old one, for every
  stored count of the beat being read and for no read.
* A last beat counted at three or four windows is held until the work
  ahead is four or three windows instead of five (``b15bbd5``). The hold
  then leaves the same margin, three windows of estimates that fall
  short, for every last beat. The first test is registered for its three
  limits, and the last beat's own count picks one with the returned
  credit. At ``LANES`` = 3 no beat counts more than two windows, so the
  limit there stays five.

Figures
-------

Latency bench (``tests/latency/run.sh --lanes 1,3``), worst count in
cycles over rings 0 and 7, limit 14.

========= ============= ============= ============= =============
case      before, L = 1 before, L = 3 after, L = 1  after, L = 3
========= ============= ============= ============= =============
idle      11            11            10            10
held16    11            12            10            11
linerate  11            12            10            11
p1        12            12            11            11
mixed     13            14            12            13
========= ============= ============= ============= =============

Private copy of the latency bench, packets over 14 cycles (a packet counts
at its worst ring) and the worst count. The random mix is 80 bursts of one
to four frames of 16 to 1,024-byte records, one ring or many, 0 to 10 IPv4
option words, four seeds. The per-frame mix draws the record sizes and
rings for each frame instead of each burst, eight seeds. The four-start
case sends a last beat of four 16-byte records behind 0 to 8 records of 48
bytes and 0 to 3 beats of such records, alone and three at a time. The
shaped case sends 36 to 1,024-byte records over 1, 2, 4 or 8 rings ahead
of one or two beats of four 16-byte starts.

================ ================== ================== ================== ==================
case             before, L = 1      before, L = 3      after, L = 1       after, L = 3
================ ================== ================== ================== ==================
random mix       5 of 744, 15       5 of 740, 15       0 of 743, 14       0 of 740, 14
per-frame mix    12 of 1,523, 17    22 of 1,523, 17    2 of 1,523, 16     4 of 1,523, 16
four starts      6 of 144, 16       0 of 144, 14       0 of 144, 13       0 of 144, 13
shaped           93 of 539, 17      28 of 538, 15      0 of 540, 14       0 of 539, 14
================ ================== ================== ================== ==================

The six packets left over 14 are the first frames of bursts after an idle
gap, with records of 64 to 256 bytes over several rings. The scanner's pace
floor is back at one window there, and every beat takes two windows while
the writer counts one, so the last beat waits up to five cycles::

   OVER packet 165 (burst 71 style 1    rings) ring 3: 16 cycles, read at 25826

Testbench at ``LANES`` = 1 (``signoff run signoff/kiensa_rde.toml --only
bench``, 18 of 18 items passed) and at ``LANES`` = 3
(``tests/bench/lanes.sh --lanes 3``, 12 of 12 runs passed), before and
after: every figure is the same at both lane counts. Every line-rate phase
reads 100 (52 to 64 bytes, frames of one to eight 48-byte records, eight
16-byte records at ``LANES`` = 3), the long-record phases read 70.48,
90.37 and 95.45 (delivered 35.00, 60.66 and 82.76), and the overflow run
keeps its burst of five frames of 2,098 bytes. The only change is the
workload run's length at ``LANES`` = 3, 7,759 cycles before and 7,761
after.

Synthesis alone (``make synth``), timed in OpenSTA at SS with the flow
constraints and no wires, worst setup slack in ps, before and after.

=================================== ========================= =========================
end point                           before                    after
=================================== ========================= =========================
reader registers, ``clk_core``      +179.5 (``rd_gray[3]``)   +143.4 (``over_stay[2]``)
``u_fifo_rd.late``                  n/a                       +270.7
bank read pins                      +416.2                    +470.9
``occ_words``                       +535.4                    +521.6
worst of ``clk_core``               +43.6 (``eg1_req_ready``) +68.9 (``eg0_req_ready``)
worst of ``rx_clk`` (writer)        +183.7                    +125.7
=================================== ========================= =========================

The new worst reader path runs from the queue copy's pop slot through the
head's windows to the tightest of the three limits::

   u_fifo_rd.pop_slot[1]_reg ... u_fifo_rd.over_stay[2]_reg/D  779.0  143.4 (MET)

It is the second end point of ``clk_core`` after the port outputs. The
path to ``occ_words`` now holds a 7-bit subtraction in the ring
(``grant_head`` to ``occ_words[13]``, 393.6 ps), and the wire from the
rings to the port flops comes on top of it at placement. The writer did
not change, so its 58 ps is the spread between two runs of synthesis.
Synthesis gives 139,181 cells against 138,312.

Tried and not kept
------------------

Counting two windows for every middle beat that goes whole to one ring,
the first of a run included, as an earlier trial had, fixes most of the
remaining misses but takes frames of two 128-byte records over two rings
from 95.45% to 83.93% and of eleven from 90.37% to 87.70% at ``LANES`` = 1,
because the last beat is then read too late to join the window before it.
With the hold limit raised from five to six windows as well, those phases
read 95.45% and 90.37% again, 1 KB records 73.33% (delivered 32.50%
against 35.00%), and the per-frame mix left one packet of 15 cycles in the
four seeds tried at ``LANES`` = 1. It was not run at ``LANES`` = 3, nor
through the full testbench, so it is not in the RTL.

Other checks
------------

On ``b15bbd5`` the four-state check (``make xcheck``) passes, and
``signoff run signoff/kiensa_rde.toml --only lock,design,mutants`` passes
with 27 of 30 mutants and 18 of 20 control mutants caught. Two survivors
are in the reader: bit 0 of an entry's stored count stuck at 0 at the
read lookup, and the scanner's window flag to the pace inverted. Both
change how long a last beat is held and not what the engine delivers, and
no run of the testbench measures that length.

Not run
-------

No placement or route of the changed RTL, so the wire from the rings to
the ``occ_words`` flops is not timed with the new subtraction. Synthesis
ran at ``LANES`` = 1 only. Gate-level simulation, coverage, crossings and
equivalence were not run, and ``LANES`` = 2 was not run.

A bound on the windows of each beat
-----------------------------------

The latency bench now holds the four-start and random cases and a third
random case, ``perframe``, which draws the rings for every frame and 0 to
10 IPv4 option words for every burst (``da4e713``, four seeds of 80
bursts, 736 packets, 3 s for each lane count). On the RTL of ``b15bbd5``
the random and per-frame cases still miss the bound.

========= ================== ==================
case      ``LANES`` = 1      ``LANES`` = 3
========= ================== ==================
fourstart 0 of 136, worst 14 0 of 136, worst 12
random    0 of 651, worst 14 3 of 651, worst 15
perframe  1 of 736, worst 15 2 of 736, worst 15
========= ================== ==================

The first five cases read 10, 10, 10, 11 and 12 cycles at ``LANES`` = 1
and 10, 11, 11, 11 and 13 at ``LANES`` = 3, as before the merge.

We then tried to make the writer's count a true upper bound on the
windows that start in a beat, which are the windows the scanner runs with
the beat at the head. A window that ends inside a beat ends at a start,
after ``LANES`` starts, or where a ring would take a ninth dword, after
at least eight dwords. The second kind fits at most once inside a beat.
At ``LANES`` = 1 a beat of *n* starts then takes at most ``max(1, n)``
windows, one more where a ring can take nine dwords of the beat, and never
more than 3 in that case. The trial counted ``max(1, ceil(n / LANES))``
and one more (at ``LANES`` = 1 only below three starts) when a record of
nine dwords or more starts in dwords 0 to 7, the record in flight has nine
dwords or more left in the beat, two headers name one ring, or a header
names the ring in flight. The pace floor went, and the hold limit rose from
five to seven windows, so that the work ahead and the last beat's own
count (at least two) may add up to nine. With true counts the last beat
shows at ``9 + max(A - 5, 0) + c`` cycles for a work ahead of *A* windows
and a last beat of *c*, which gives 13.

The trial met the latency bound everywhere it was run. A private copy of
the latency bench that also compares each popped beat's windows with its
count found no beat over its count in 32,728 pops at each lane count.
An earlier form of the trial, which missed two same-ring headers behind a
header of another ring, showed 3 such beats at ``LANES`` = 3 in the same
runs, so that comparison does fail on a short count.

===================================== ================== ==================
case (trial, not committed)           ``LANES`` = 1      ``LANES`` = 3
===================================== ================== ==================
fourstart                             0 of 136, worst 13 0 of 136, worst 13
random                                0 of 651, worst 13 0 of 651, worst 13
perframe                              0 of 736, worst 13 0 of 736, worst 13
private random and per-frame mixes    0 of 2,264, 13     0 of 2,261, 13
private four-start and shaped cases   0 of 683, 13       0 of 683, 13
===================================== ================== ==================

The first five cases read 10, 10, 10, 12 and 13 cycles at ``LANES`` = 3
and were not run on the trial at ``LANES`` = 1.

It did not keep line rate. The count is a bound beat by beat, and records
of 13 to 16 dwords over several rings get one window more in most beats
where the scanner takes one window and a little more on average, so the
last beat of a frame is read late and the scanner runs dry.

===================================== ================== ==================
testbench phase                       ``b15bbd5``        trial, ``LANES`` 1
===================================== ================== ==================
workload ``line_rate_pct``            100                97.5
60 and 64-byte records                100, 100           95.46, 95.48
eight records of 52 or 56 bytes       100, 100           89.20, 89.41
1, 3, 4 or 8 records of 48 bytes      100                85.50 to 91.00
1 KB records, delivered               70.48, 35.00       73.33, 32.50
eleven 128-byte records, delivered    90.37, 60.66       87.70, 63.11
two 128-byte records, delivered       95.45, 82.76       95.45, 82.69
burst of five frames of two 1 KB      5 of 5             4 of 5
===================================== ================== ==================

At ``LANES`` = 3 the same phases of 60 and 64 bytes read 95.46 and 95.47,
eight records of 52 or 56 bytes 97.03, and the burst 4 of 5. With a hold
limit of eight windows, the last that the formula above allows, the 60
and 64-byte phases, the burst and the workload read the same at
``LANES`` = 1. The trial is therefore not in the RTL, and nothing of it
was synthesized.

A count that keeps line rate must place the windows in the beat rather
than bound them by the starts. For records over distinct rings the
windows start at fixed points (eight dwords past a long record's start,
or at the next start after a short one), which the writer can find from
the headers' positions and lengths. A window cut at the end of a beat with
no beat behind it moves those points by up to one window for the record
in flight, which the spare window of the hold would have to cover.

A second trial at ``LANES`` = 1 only, on top of the first, counted those
points instead: eight dwords past each start of a record of nine dwords or
more, the end of each shorter record, the points of the record in flight
from its start modulo 8 and its end, and the first start after an eop,
plus one window where two records of one ring can meet. It kept the
midsize phases at 100 (60 and 64 bytes, eight records of 52 or 56 bytes,
frames of 48-byte records), the workload at 100 and the 128-byte phases as
on ``b15bbd5``, and the private mixes met the bound (0 of 2,947 packets
over 14, worst 13). It is not a bound beat by beat, though: 514 of 32,728
popped beats took one window more than their count, which the spare
window covered in these runs. The five-frame burst of 1 KB records still
kept 4 of 5 (the fifth dropped as ring full), and 1 KB records delivered
32.50% against 35.00%. It was not run at ``LANES`` = 3 or through the full
testbench, and is not in the RTL.

On ``da4e713``, whose RTL is that of ``b15bbd5``, the latency bench
(``tests/latency/run.sh --lanes 1,3``) passes 57 items and fails 14, all
in the random case at ``LANES`` = 3 and the per-frame case at both lane
counts. The testbench passes 17 of 18 items at ``LANES`` = 1 and 11 of 12
runs at ``LANES`` = 3, with every figure as before. The failing run is
the egress run's case of a 2 KB packet behind a short packet, which waits
for the ring restart after a discard. The four-state check (``make
xcheck``) passes. ``signoff run signoff/kiensa_rde.toml --only
lock,design,mutants`` passes lock and design and leaves mutants open,
because with no mutant on the same egress run fails, so no mutant was
judged.

Middle beats with no header
---------------------------

The packets left over 14 cycles on ``58207cf`` (and on ``c9073da``,
whose FIFO path is the same) are first frames after an idle gap with
records of 64 to 256 bytes over several rings. A beat in the middle of
such a record holds no header, so the writer counts it at one window,
but the scanner takes it in two (a ring takes eight dwords per cycle).
The pace floor has fallen back to 1 after the gap, so nothing raises the
count, and the last beat is read one window early per such beat.

Before the mend we tried raising the count in the reader after the
scanner had overrun the estimates. Its best form met 14 cycles in every
case at both lane counts (worst 14 at ``LANES`` = 1 and 3) and passed
the testbench at ``LANES`` = 3, but frames of two 128-byte records lost
more to overflow (``delivered_2x128b_pct`` 82.73 against 82.76, the first
overflow at frame 1,071 instead of 1,085). With its gate at two unread
entries every figure stayed, but one random packet at ``LANES`` = 3 kept
15 cycles. Neither form was run through the mutants, the four-state
check or synthesis, and neither is in the RTL.

The mend (``7a76a93``) adds a third bit to each entry's count, set by the
writer for a beat that is neither first nor last and holds no header.
Such a beat lies wholly inside one record. The reader counts it at two
windows while the synchronized write pointer shows no entry behind it
(the reader has caught up with the writer, which is the case after an
idle gap), or when an earlier such beat of the same packet was read. The
first such beat of a packet read under a backlog keeps its count of one,
and so does a beat right ahead of the packet's last beat, whose second
window runs on into the last beat. Counting those at two held the last
beat of frames of two 128-byte records long enough to cut the window
before it.

Latency bench (``tests/latency/run.sh --lanes 1,3``), packets over 14
cycles and the worst count.

========= ================== ================== ================== ==================
case      before, L = 1      before, L = 3      after, L = 1       after, L = 3
========= ================== ================== ================== ==================
fourstart 0 of 136, worst 14 0 of 136, worst 12 0 of 136, worst 13 0 of 136, worst 11
random    0 of 651, worst 14 3 of 651, worst 15 0 of 651, worst 14 0 of 651, worst 14
perframe  1 of 736, worst 15 1 of 736, worst 15 0 of 736, worst 13 0 of 736, worst 13
========= ================== ================== ================== ==================

The first five cases read 10, 10, 10, 11 and 12 cycles at ``LANES`` = 1
and 10, 11, 11, 11 and 13 at ``LANES`` = 3, before and after. The bench
passes 68 items and fails none, where it failed 13 before.

The count is still an estimate and not a bound on the windows of each
beat, and it misses on other seeds of the same cases (below).

Other seeds
-----------

The bench's random and per-frame cases run four seeds from a first seed
(``+first_seed``; ``tests/latency/run.sh`` takes a case as ``random@N``).
Runs from seeds 9, 13, ..., 405 cover seeds 9 to 408 of each case. On the
RTL of ``39297cf`` (the merge that brings the mend above), with
``tests/latency/run.sh --lanes L --cases random@9,perframe@9,...`` at
``6dadb4a``, packets over 14 cycles and the worst count:

========= ======================== ========================
case      ``LANES`` = 1            ``LANES`` = 3
========= ======================== ========================
random    7 of 64,756, worst 15    20 of 64,756, worst 15
perframe  8 of 70,264, worst 15    30 of 70,264, worst 16
========= ======================== ========================

Two of the runs are in the bench's default list: ``random@37`` (1 of 640
packets at 15 cycles at ``LANES`` = 1, 14 at ``LANES`` = 3) and
``perframe@225`` (1 of 709 at 16 cycles at ``LANES`` = 3, 13 at
``LANES`` = 1). They fail, and stay in the list as misses.

The bench's ``+verbose`` log, which lists each frame's records and the
beats that hold their headers, shows for ``random@37`` at ``LANES`` = 1
packet 84, seven
beats of two records of 208 and 180 bytes to rings 7 and 3, with record
headers in beats 0 and 4, behind two frames of short records. Its last
beat is read at cycle 5403 with two beats in the scanner queue and both
rings count it at 5418, 15 cycles later. Of its middle beats with no
header, beat 1 is the packet's first, read under a backlog, and beat 5 is
right ahead of the last beat, so the mark leaves both at one window where
the scanner takes two. The log of ``perframe@225`` at ``LANES`` = 3 shows
packet 555, seven beats of ten records of 20 to 60 bytes all to ring 3
with headers in beats 0 to 5, read at cycle 29810 with two beats in the
queue and counted at 29826 (16 cycles). No middle beat of it lacks a
header, so the mark plays no part, and the writer's count falls short of
the windows that the beats take. Neither cause is mended in the RTL.

Trial: headers on the record chain
----------------------------------

Both misses in the bench's list come from record payload that passes the
header test. The bench's payload bytes can read as a valid header (a dword
of bytes 3, 4, 5 and 6 names ring 5 with a legal length), and the writer
tests every dword of a beat. In ``perframe@225`` such dwords break the
one-ring run of packet 555, so its beats count one window each and take
two. In ``random@37`` one of them takes the middle-beat mark from beat 3 of
packet 84.

In a trial the writer follows the record chain from the region start (8 +
VLAN tags + IHL dwords for IPv4, 18 + tags for IPv6, then each header's
length, at most four headers a beat) and counts only the dwords on it as
starts. The trial is ``runs/latency_bound_chain.patch`` against
``b22a69e``. It is not in the RTL.

========================== ======================== ========================
figure                     ``b22a69e``              trial
========================== ======================== ========================
``random`` seeds 9-408, L1 7 of 64,756, worst 15    1 of 64,756, worst 15
``random`` seeds 9-408, L3 20 of 64,756, worst 15   2 of 64,756, worst 15
``perframe`` 9-408, L1     8 of 70,264, worst 15    3 of 70,264, worst 15
``perframe`` 9-408, L3     30 of 70,264, worst 16   0 of 70,264, worst 14
``random@37``, L1          15                       13
``perframe@225``, L3       16                       14
testbench, ``LANES`` = 1   18 of 18                 18 of 18, same figures
testbench, ``LANES`` = 3   12 of 12                 12 of 12, same figures
========================== ======================== ========================

The whole default list of the latency bench passes at ``LANES`` 1 and 3
with the trial, and so does the four-state check (``make xcheck``). The
only testbench figure that moved is ``bench_cycles`` (7,756 against
7,758). The six packets left are ``perframe@41``, ``@209`` and ``@365`` and
``random@149`` at ``LANES`` = 1 and ``random@137`` and ``@389`` at
``LANES`` = 3. Those at ``LANES`` = 1 hold records of 68 to 240 bytes over
several rings whose headers lie behind a record longer than eight dwords
still in flight, so the beat counts one window and takes two; the two at
``LANES`` = 3 were not traced. A second trial that also counted two
windows for a second beat behind a first beat whose headers name one ring
left the same six and lost one more frame in the testbench's overflow run
(77 kept against 78).

Not run on the trial: synthesis and timing (the chain puts up to four
header lookups in series on the writer's ``rx_clk`` path, which had
+125.7 ps at SS), the mutants, coverage and the gate-level runs.

Trial: window points on the record chain
----------------------------------------

The bench's ``+verbose`` log and a trace of the reader's and the writer's
counts show the six packets that the chain trial left at 15 cycles. Five
of them (the four at ``LANES`` = 1 and ``random@137`` at ``LANES`` = 3)
are records of 68 to 240 bytes over several rings. A ring takes eight
dwords a cycle, so such a record ends a window at every eighth dword from
its start, and most of their beats take two windows while the writer
counts one. Packet 588 of ``random@137`` (records of 140, 76, 84, 68, 40
and 168 bytes on rings 3, 7, 0, 5, 6 and 0) is read with three beats in
the queue, and its last six beats take 2, 1, 2, 2, 2 and 2 windows
against a count of one each. The sixth, packet 437 of ``random@389`` at
``LANES`` = 3, holds 25 records of 16 to 60 bytes and is read one beat a
cycle into a scanner that pops a beat a cycle. Three pairs of records
name one ring back to back, and the second record of a pair shares the
ring's eight dwords with the first, which moves the windows: its last
five beats take 2, 2, 1, 2 and 2 windows against a count of one each.

In a second trial, on top of the first, the writer places these points.
Along the chain it follows each run of records to one ring and
counts a point at every eighth dword from the run's start where the run
holds two records or more, where the record is longer than 16 dwords, or from the
run's second point on. At ``LANES`` = 1 a start behind a record of eight
dwords or less, and a packet's first start, are points too. A beat that
holds a start, or a last beat, counts at least its points. Middle beats
with no header keep the count of one and the mark.

A first form counted a point at every eighth dword of every record
longer than eight dwords. It took five of the six packets below 15 cycles and left
``random@389``, but it cost line rate at ``LANES`` = 1: the workload
97.5%, frames of eight 48, 52 and 56-byte records 85.32%, 97.03% and
97.04%, frames of three and four 48-byte records 99.17% and 97.11%, 40
and 44-byte records 90.62% and 93.75%. Holding a last beat for the
points of records of 9 to 16 dwords over alternating rings cuts the
window before it, so those are left out.

Walked one header at a time, the chain and the points took four lookups
and four additions in series and missed ``rx_clk`` by 682.7 ps at SS after
synthesis. The walk was then formed from every dword of the beat at once,
by doubling, and the last lookup picks it by the start. Yosys
(``equiv_simple`` and ``equiv_induct``, three cycles) proves the writer
of the serial and the doubled walk equal at ``LANES`` = 1 and 3, and the
latency bench's default list and the sweeps below give the same figures
for both. The testbench and the four-state check ran on the doubled walk.

================================= ====================== ======================
figure                            trial                  window points
================================= ====================== ======================
``random`` seeds 9-408, L1        1 of 64,756, worst 15  0 of 64,756, worst 14
``random`` seeds 9-408, L3        2 of 64,756, worst 15  0 of 64,756, worst 14
``perframe`` 9-408, L1            3 of 70,264, worst 15  0 of 70,264, worst 14
``perframe`` 9-408, L3            0 of 70,264, worst 14  0 of 70,264, worst 14
``random``, L1 and L3             14 and 13              13 and 13
testbench, ``LANES`` = 1          18 of 18               18 of 18
testbench, ``LANES`` = 3          12 of 12               12 of 12
================================= ====================== ======================

The latency bench's default list passes 100 items at ``LANES`` 1 and 3.
The first five cases read 10, 10, 10, 11 and 12 cycles at ``LANES`` = 1
and 10, 11, 11, 11 and 12 at ``LANES`` = 3, the last beat of four
16-byte records 13 and 11, and the per-frame mix 13 at both, as with the
trial. Every testbench figure at ``LANES`` = 1 and 3 is that of the RTL
without the trial, except ``bench_cycles`` at ``LANES`` = 1 (7,756
against 7,758). The
four-state check (``make xcheck``) passes.

Synthesis (``make synth``), timed in OpenSTA at SS with the flow
constraints, the SS Liberty of the flow's configuration and no wires,
worst setup slack in ps.

==================================== ============================ ============================
end point                            ``3d6291d``                  window points
==================================== ============================ ============================
worst of ``rx_clk``                  +117.5 (``wr_gray[1]``)      -287.4 (``entry_work``)
worst of ``clk_core``                +24.9 (``eg0_req_ready``)    -115.0 (``cnt_core[63]``)
reader registers                     +35.2 (``rd_ptr[5]``)        +7.5 (``over_stay[2]``)
``u_pktctl.cnt_core``                +68.1                        -115.0
==================================== ============================ ============================

The writer's path runs from a header's length in the input register
through the walk, the points and the count to the entry's count flops.
The reader and the packet control did not change, so their paths moved
in synthesis alone.

The trial is ``runs/latency_bound_points.patch`` against ``3d6291d``
(with the first trial in it). It is not in the RTL, because it is not
ready for layout: the count needs another cycle (written after the
entry, with the write pointer shown a cycle later) or a shorter walk. Mutants, coverage, gate-level runs and ``LANES`` = 2 were
not run, and nothing of it was placed.
