.. ----------------------------------------------------------------------------
.. r30_release13.rst  Release 1.3's sign-off again, on the commit of 1.3.1
.. ----------------------------------------------------------------------------

================================================
r30: release 1.3's sign-off beside release 1.3.1
================================================

1 Run
=====

r30 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone
of a234361, started at 08:44 with an empty home folder. That commit keeps
release 1.3's RTL, bench, constraints, flow and sign-off configuration,
and adds the metal change of release 1.3.1 in ``eco/``, which
``make signoff`` does not use. The run rebuilt synthesis, the layout, the
views and the whole sign-off of ``signoff/tnr.toml``, then
``make correlate``, ``make count`` and their fault targets, whose two new
cases for the used-spares list ran here for the first time in a release
run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  slack        39 of 39 items passed, 490 s
   PASS  lvs          10 of 10 items passed, 757 s
   PASS  bench        16 of 16 items passed, 1082 s
   PASS  clocks       16 of 16 items passed, 1359 s
   PASS  coverage     3 of 3 items passed, 1532 s
   FAIL  drc          3 of 4 items passed, 1539 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   PASS  gatesim      24 of 24 items passed, 1806 s
   PASS  mutants      2 of 2 items passed, 1863 s
   PASS  ir           2 of 2 items passed, 2048 s
   PASS  faults       24 of 24 items passed, 614 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tnr (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

The excerpt leaves out the passing checks design to ir that are not named;
all 31 passed. The verdict is that of r27: every check passed but DRC,
which failed on TM2.c alone, the pending 'tool:' item, and a release
allows no open item. The rebuilt views equal the committed ones, and the
record matched ``runs/signoff.csv`` in 16 of 16 items, so setup slack
(+0.692 ns), hold slack (+0.092 ns) and power (101.24 mW) are those of r26.

After the sign-off run, ``make correlate`` passed and its fault target
failed the correlation with margins of -1 ns, as it must. ``make count``
gave a summary equal to the one of the working tree's release 1.3 layout,
line for line, and ``make count-faults`` failed the count on each of its
seven planted inputs for its own reason, among them a missing used-spares
list and a list that names a cell the layout lacks.

2 Memory
========

r30 ran beside the first release run of 1.3.1 (``make signoff-eco`` on a
clean clone of 0886a6a, started at 08:03), which was then in its faults
check. The machine's 47 GB ran out at 09:09: the kernel ended the other
run's sign-off process and one of its bench compilations. No process of
r30 was ended, and its checks and faults all finished. The release run of
1.3.1 was started again alone, as r31. Sign-off runs of this block are
therefore run one at a time.

3 Not run
=========

``make em``, ``make spares`` and ``make report-stall`` were not run on
r30's results. r27's stand, since r30's rebuilt views, record items and
count summary equal r27's; the layout itself was not compared to the
byte in r30 (r31's fingerprint check covers the same build of it).
