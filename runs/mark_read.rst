Mark store read of the rings
============================

The placement of the RTL of ``58207cf`` (runs table row 63) ended at
-40.8 ps with 287 failing end points, nearly all of them ``rt_mark`` bits
of the eight rings. Each ring registered the 6-bit row of a read
(``read_row``) and selected one of the 64 mark words behind it, so every
row bit fanned out to the whole 512-flop mark store before the select::

   g_ring[0].u_ring.read_row[0]_reg/QN        142.5
   ... INVx4 and BUFx24 fanout chain          about 330 ps
   ... 64-way select, two wire buffers
   g_ring[2].u_ring.rt_mark[5]_reg/D          slack -40.8 (VIOLATED)

Change
------

The ring now decodes each port's pick address into 64 one-hot rows and
registers the row of the port that owns the macro address
(``read_hot``, loaded with ``macro_port ? pick_hot[1] : pick_hot[0]``,
beside the macro's own address). The mark word is an AND-OR of the store
and ``read_hot``, so each of its flops drives eight gates and no decoder
sits after the register. The register is loaded in the same cycle and on
the same selection as the old ``read_row``, so ``rt_mark`` carries the
same value wherever ``rt_valid`` is high. After a reset it reads 0 where
the old register read row 0, which no valid response shows.

Results
-------

Both placements ran every stage from synthesis at 8 threads with the same
flow (rows 63 and 64), worst setup slack at SS on placement estimates.

=============================== ================= =================
figure                          ``58207cf``       ``c9073da``
=============================== ================= =================
repair start                    -325.4 ps         -439.5 ps
worst end point after placement -40.8 ps          -25.9 ps
                                (``rt_mark[5]``)  (``u_scanner.q_bin[8]``)
TNS                             -3.4 ns           -87.1 ps
failing end points              287               7 at the repair's end
``rt_mark``                     -40.8 ps          +16.3 ps
``rx_clk``                      +85.8 ps          +206.4 ps
=============================== ================= =================

The worst ``rt_mark`` path now starts at the core reset synchronizer and
crosses the read register's reset and load fanout; the mark read itself is
no longer on it. The scanner path at ``q_bin[8]`` is of the kind that the
tree stage's repair has met on every earlier placement.

On ``c9073da`` the testbench passes 18 of 18 items with every figure
unchanged (``signoff run signoff/kiensa_rde.toml --only
lock,design,bench``), ``make bench-lanes LANES=3`` passes 12 of 12 runs,
``make xcheck`` passes, and ``signoff run --only
lock,design,coverage,mutants`` passes (28 of 30 mutants of the draw and 18
of 20 of control caught). The latency bench (``tests/latency/run.sh
--lanes 1,3``) gives the figures of ``58207cf`` in every case, the misses
of its random and per-frame cases included (58 items passed, 13 failed).
