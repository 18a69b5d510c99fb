.. ----------------------------------------------------------------------------
.. r27_release.rst  Release 1.3: release run r27
.. ----------------------------------------------------------------------------

==================================
r27: release 1.3 of the tnr block
==================================

1 Run
=====

r27 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone
of 9d44811, in 40 minutes, while a CI run (``bash .ci/run`` at four
threads, 36 minutes, passed) used a second clean clone. It rebuilt
synthesis, the flow, the views and the whole sign-off from the commit's
files. The layout is that of 5754df8, recorded in r26: the views equal the
committed ones (rebuilt 5 of 5), and the record matched 16 of 16 items of
``runs/signoff.csv``. The commits after 5754df8 up to 9d44811 add the
views, r26's record, documents and the report targets, and leave the flow
unchanged.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        39 of 39 items passed, 162 s
   PASS  clocks       16 of 16 items passed, 953 s
   PASS  coverage     3 of 3 items passed, 1027 s
   PASS  lvs          10 of 10 items passed, 1128 s
   FAIL  drc          3 of 4 items passed, 1169 s
   PASS  gatesim      24 of 24 items passed, 1270 s
   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  ir           2 of 2 items passed, 1627 s
   PASS  faults       24 of 24 items passed, 464 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tnr (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

31 checks passed, the lock check among them. The DRC check failed on TM2.c
alone (TopMetal2 at 0% of the 25% global minimum), which stays open with
its 'tool:' reason in ``signoff/pending``. A release allows no open item,
so the verdict is SIGNOFF FAIL with that one item, as for every release
since 1.0.1. After the sign-off run, ``make correlate`` passed (the ECO's
slack lies below sign-off's on the 200 worst endpoints of every check,
mode and corner), and ``make count`` and both fault targets passed.

2 Reports on the run
====================

``make em``, ``make spares``, ``make count`` and ``make report-stall`` ran
in the same clone on r27's results. Their outputs equal those of r26 (the
EM report differs in its run time alone), so ``runs/r26_em.txt``,
``runs/r26_spares.txt`` and the figures of ``runs/r26_record.rst`` stand
for r27.

.. table:: Sign-off figures of r27

   ================================== ================ ============================
   Figure                             Limit            r27
   ================================== ================ ============================
   setup slack, worst mode and corner 0 ns             +0.692 ns (``shift``, slow)
   setup slack, ``func`` slow         0 ns             +0.889 ns
   hold slack, both modes             0 ns             +0.092 ns (fast)
   throughput                         249 Msample/s    276.8 Msample/s
   logic cells                        about 31,000     28,778 (42,332 placed)
   power, workload                    none             101.24 mW (clock 7.75 mW)
   static IR drop                     3%               0.121%
   largest data transition, slow      1.4 ns           1.377 ns
   ================================== ================ ============================

3 Not run
=========

Releases 1.2 and older were not rebuilt again for this release. Their
commits are unchanged: r24 built release 1.2 and rebuilt 1.1, 1.0.1 and
1.0 from clean clones, and r20 rebuilt 1.1.1.
