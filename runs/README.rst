Runs
====

One row per run that decided something. WNS and TNS are for ``clk_core``
at the slow corner; hold is the worst hold slack at the fast corner.

=================== ======== ======= ========== ========== ========= ===== ============ ===================
run                 stage    LANES   WNS (ps)   TNS (ns)   hold (ps) GR    DRC          core area (um2)
                                                                   ovfl
=================== ======== ======= ========== ========== ========= ===== ============ ===================
size study          synth    1, 2, 3 n/a        n/a        n/a       n/a   n/a          n/a
=================== ======== ======= ========== ========== ========= ===== ============ ===================

Records: ``size_study.rst``.
