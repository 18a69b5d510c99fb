.. ----------------------------------------------------------------------------
.. r22_record.rst  Clock structure runs and the record of release 1.2
.. ----------------------------------------------------------------------------

=====================================================
r21 and r22: clock structure and the record of 1.2
=====================================================

1 Runs
======

r21 is the sequence of layouts built while the clock structure and the
drive step were designed, each judged at the tree stage with ``make count``
and then routed and run through sign-off's slack, clocks, electrical and
power checks. r22 is ``make signoff SIGNOFF_ARGS=--record`` on the layout
of a198801, at 11 threads, 43 minutes: SIGNOFF OPEN, 30 checks passed, DRC
open on TM2.c alone. It wrote ``runs/signoff.csv``.

.. table:: Steps of r21 on the routed layout (sign-off parasitics and power)

   ===================================== ======= ======= ======= ======= =======
   Tree                                  Clock   Spread  SRAM    Hold    Setup
                                         (mW)    (ns)    hold    cells   (ns)
   ===================================== ======= ======= ======= ======= =======
   release 1.1.1 (r20)                   9.58    0.298   66      618     +0.426
   buffers only, trim without slew limit 9.82    0.277   58      737     +0.377
   gates with drivers one level higher   11.12   0.233   40      597     +0.391
   inverters at mid and leaf             8.18    0.276   85      511     +0.527
   drive step, 1000 paths, two rounds    8.18    0.275   81      504     +0.541
   ===================================== ======= ======= ======= ======= =======

The buffer-only tree failed sign-off's clock-pin slew (173 ps at the typical
corner) until the trim kept the slow-corner slew within 0.21 ns. Inverters
at the two levels above the registers took the clock power below the
release 1.1.1 figure.

2 Not run
=========

The release run from a clean checkout of the release commit was not part
of r22; it is r24. Each tree of r21 had its clock power read from the
routed layout, not estimated at the tree stage; the estimate of r23 came
later and covers the trees of releases 1.1.1 and 1.2 alone.
