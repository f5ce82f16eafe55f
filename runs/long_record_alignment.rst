Long-record throughput over clock alignment
===========================================

``rx_clk`` (1,280 ps) and ``clk_core`` (960 ps) are asynchronous, and their
edges repeat every 3,840 ps (three MAC cycles, four core cycles). The
testbench starts both at fixed times, so the sustained phases of
``test=long`` measured a single alignment of the two clocks and of the first
frame in that pattern. A stated figure must hold at every alignment, so we
swept both.

Bench
-----

Two plusargs move the alignment. Without them every run of the bench
prints what it printed before (all twelve runs of ``design.json`` at
``LANES`` = 1, compared line by line less Verilator's closing lines, on
the RTL of ``58207cf``). ``signoff run signoff/kiensa_rde.toml --only
design,bench`` passes at ``2d81cf1`` with the same lines as at
``dff9232``. Its note gives the runs 60 s in all there against 45 s at
``dff9232``, both over the bench's 40 s, on a machine shared with a
placement run. Run side by side, the two builds take the same time
(``test=midsize`` 11.5 and 11.2 s, ``test=egress`` 4.9 and 5.0 s).

======================== ======= ===================================================
plusarg                  default effect
======================== ======= ===================================================
``+rx_clk_delay_ps=N``   370     ``rx_clk``'s whole waveform starts N ps after time 0
``+first_frame_delay=N`` 0       the first frame of each of the three sustained
                                 phases waits N more idle ``rx_clk`` cycles
======================== ======= ===================================================

``clk_core`` follows the PLL enable, which is written over APB, so its
edges do not move with ``rx_clk``. The PLL model's output does not follow
its reference clock, and a shift of the reference would move nothing.

``tests/bench/alignment.sh`` builds the bench through the lanes script,
runs ``test=long`` with its seed from ``design.json`` over the grid of both
plusargs, three runs at a time, and prints the lowest and highest of every
``FIGURE`` line, and of the share of frames that reach the egress ports
(frames less overflow and ring-full drops, from the ``RATE`` line), with the
first alignment that gave each.

Runs
----

All on commit ``2d81cf1`` (RTL of ``58207cf``), for example::

   tests/bench/alignment.sh --lanes 1 --phases 0-1279/10,61,63,101,105 --delays 0-2 build/alignment_lanes1

====== ============================================================== ====== =====
LANES  phases (ps)                                                    delays runs
====== ============================================================== ====== =====
1      0 to 1,270 every 10, and 61, 63, 101, 105                      0-2    396
1      every 1 over 300-310, 610-630, 810-820, 900-910, 930-950       0-2    315
       and 1,250-1,279 (each step of the 10 ps grid)
1      0 to 1,260 every 20, and 61, 63, 101, 105                      3-5    204
1      every 2 over 81-99, 301-319, 401-419, 601-639, 801-819,        3-5    330
       901-959 and 1,241-1,279 (each step of the 20 ps grid)
1      0 to 1,240 every 40, and 61, 63, 101, 105                      6-8    108
3      0 to 1,270 every 10, and 61, 63, 101, 105                      0-2    396
3      0 to 1,240 every 40, and 61, 63, 101, 105                      3-5    108
====== ============================================================== ====== =====

The later runs reused the first build (``--reuse``). Every run passed and
printed every figure, 1,308 distinct alignments at ``LANES`` = 1 and 504 at
``LANES`` = 3.

Figures
-------

The two lane counts gave the same long-record lines at every alignment
that both ran (504), so one table serves both. Extremes are given as phase
and delay, the first of the ``LANES`` = 1 runs, in order of phase, that
gave the value. The default is 370 ps with delay 0.

========================== ========= =============== =============== ============== ==============
figure                     default   lowest          highest         lowest at      highest at
========================== ========= =============== =============== ============== ==============
1 KB, frames at the ports  45 of 112 42 of 112       48 of 112       301 ps, 5      301 ps, 4
                           (40.18)   (37.50)         (42.86)
``line_rate_1024b_pct``    70.48     66.98           72.64           621 ps, 5      301 ps, 4
``delivered_1024b_pct``    35.00     35.00           36.43           0 ps, 0        1,260 ps, 2
11 x 128 B, at the ports   60.66     60.66           60.66           every          every
``line_rate_128b_pct``     90.37     90.32           90.37           100 ps, 1      0 ps, 0
``delivered_128b_pct``     60.66     60.66           60.66           every          every
2 x 128 B, at the ports    82.76     82.63           82.76           0 ps, 4        0 ps, 0
                                     (904 of 1,094)
``line_rate_2x128b_pct``   95.45     95.34           95.46           0 ps, 4        0 ps, 5
``delivered_2x128b_pct``   82.76     82.63           82.76           0 ps, 4        0 ps, 0
========================== ========= =============== =============== ============== ==============

The 1 KB phase sends 112 frames (4,592 beats), and 111 (4,527 beats) at
some alignments with delays of 7 and 8. The two-record phase sends 1,079
to 1,094 frames.

The 24-byte phase over two rings (below range at ``LANES`` = 1) printed
58.33 and 58.33 at ``LANES`` = 1 and 100.00 and 54.17 at ``LANES`` = 3 at
every alignment.

The lowest and highest 1 KB runs at ``LANES`` = 1 (640 ps with delay 5,
320 ps with delay 4)::

   RATE 1024b: 1 to 4 records of 1024 bytes a frame over 2 rings, 4592 beats, 4144 after the first fill; 112 frames, 37 overflow, 33 ring full
   FIGURE line_rate_1024b_pct 66.98
   RATE 1024b: 1 to 4 records of 1024 bytes a frame over 2 rings, 4592 beats, 4143 after the first fill; 112 frames, 31 overflow, 33 ring full
   FIGURE line_rate_1024b_pct 72.64

The figures are flat over wide bands of phase. The 1 ps runs across each
step of the 10 ps grid, and the 2 ps runs across each step of the 20 ps
grid, found no value outside the range of the coarser grids. The 1 KB
phase moves most, because its frames are few and one frame is 0.9% of
them. The share of frames of two 128-byte records that reach the ports
moves by 0.13% and that of eleven not at all.

Delays of 3 to 5 cycles give values that 0 to 2 do not, such as 66.98 and
72.64, although the two clocks' pattern repeats every three ``rx_clk``
cycles. The delay also moves the phase's frames against ``apb_pclk``, on
which the bench polls the overflow counter for the first fill, and we take
that to be the reason, but we have not traced it. Delays of 6 to 8 gave
nothing outside the range of 3 to 5.

The overflow run's bursts do not move with the phase. Its binary from the
same builds, run with ``+test=overflow`` at every 10 ps of
``+rx_clk_delay_ps`` from 0 to 1,270 ps (128 runs at each of ``LANES`` 1
and 3), passed every run, and each burst of five frames of 2,098 bytes over
rings 1 and 2 and over rings 3 and 4 kept all five frames::

   BURST burst rings 1 and 2: 5 frames of 2098 bytes, 5 good, 0 overflow, 0 ring full

Not run
-------

* ``LANES`` = 3 at steps under 10 ps and at delays above 5, and
  ``LANES`` = 2.
* Delays of 6 to 8 at steps under 40 ps.
* Delays above 8, and other seeds of ``test=long``.
* The overflow run at phases between the 10 ps steps, at other first-frame
  starts and at ``LANES`` = 2, and the latency bench over any grid.
* The bench's total time on an idle machine, against its 40 s.
