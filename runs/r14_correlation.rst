.. ----------------------------------------------------------------------------
.. r14_correlation.rst  Correlated margins, size-down, reset trees, scan order
.. ----------------------------------------------------------------------------

===========================================================
r14: correlated margins, size-down, reset trees, scan order
===========================================================

1 Runs
======

Seven layouts were built in the main tree at 3 threads, each from the
commit before it and the change named in the table. Each was judged by
sign-off with ``--only slack,electrical,power`` (clocks too where given),
and all of those checks passed in every run. The clock tree is the stock
tree of release 1.0.1 throughout. Hold cells are the ``hold`` instances
of sign-off's instance list.

.. table:: Steps on the stock tree, sign-off figures

   ===== ========================================= ======== ======== ========= ======== ==========
   Step  Change                                    Setup    Hold     Outside   Clock    Hold cells
                                                   (ns)     (ns)     SRAMs     (mW)
                                                                     (mW)
   ===== ========================================= ======== ======== ========= ======== ==========
   r13   release 1.0.1                             +0.466   +0.132   60.72     9.30     2,779
   1     ECO on scaled extraction, margins         +0.260   +0.095   n/a       n/a      n/a
         0.02/0.06 ns
   2     flow hold margin 0.07 ns                  +0.366   +0.076   60.49     9.28     1,152
   3     size-down above 0.7 ns                    +0.346   +0.082   60.01     9.30     1,161
   4     reset trees                               +0.366   +0.071   60.56     9.67     843
   5     scan chains by clock leaf                 +0.295   +0.075   60.48     9.70     573
   6     the LEF's via resistances                 +0.735   +0.079   60.23     9.52     694
   7     margins from step 6's correlation         +0.562   +0.060   60.01     9.54     772
   ===== ========================================= ======== ======== ========= ======== ==========

2 Correlation
=============

Step 1 gave the ECO one SPEF a corner, scaled as sign-off scales it. The
ECO's margins dropped from 0.12/0.5 ns to 0.02/0.06 ns, and the ECO added
18 cells where it had added about 1,700. On step 5's layout ``make
correlate`` failed: the ECO read up to 0.164 ns more shift-mode recovery
slack than sign-off on the reset tree, and 39 ps more hold slack on the
crossing-bus stages. The path showed the cause. On the last stage of the
reset tree, a ``buf_8`` to ``u_ltr_writer.next_address_q[0]``, sign-off
read 0.503 ns where the flow read 0.333 ns with nearly the same
capacitance. The platform's wire values set every via to 2 ohms, a tenth
of the technology LEF's 20 ohms, and the flow's extraction took the
database's values. Sign-off sets the LEF's values before it extracts.

From step 6 on, the flow sets the LEF's via resistances for estimates and
extraction alike. The ECO then never read more slack than sign-off:

.. table:: ECO slack minus sign-off slack, 200 worst endpoints, step 7 (ns)

   ============= ================== ==================
   Mode, corner  Setup, min..max    Hold, min..max
   ============= ================== ==================
   func slow     -0.476..-0.061     -0.231..+0.0001
   func fast     -0.123..-0.071     -0.057..-0.005
   shift slow    -0.045..-0.035     -0.232..+0.0001
   shift fast    -0.070..-0.066     -0.066..-0.002
   ============= ================== ==================

The estimates before routing were measured the same way on step 6's
layout, where the ECO changed only 43 cells. Global-route estimates read
at most 36 ps more hold slack than sign-off on the fast-corner endpoints
under 0.2 ns, and up to 0.42 ns more setup slack, on the current store's
line multiplexers, whose ``nand4_1`` drivers see about 30% more wire once
routed. The placement estimates of the tree stage read up to 0.9 ns more
setup slack on the same paths. The margins of step 7 follow these figures:
0.04 ns for hold repair before routing, size-down above 0.45 ns, and 0.01
ns hold and 0 ns setup in the ECO. ``make correlate`` fails where a
difference exceeds its margin, and ``make correlate-faults`` shows it fail
with margins of -1 ns.

3 Size-down, reset trees and scan order
=======================================

The router's own power recovery gives slack away only down to one margin
for the whole design, and with a margin above the worst slack it changed
nothing. The flow therefore sizes down cell by cell after the global-route
repair (``flow/size_down.tcl``): every cell outside the clock network whose
worst setup slack exceeds the margin takes the next smaller drive, the
most slack first, and a change that leaves less than the margin is taken
back. In step 7 2,241 of 2,278 candidates took a smaller drive, and
combinational power fell by about 0.4 mW.

The reset trees put every core sink 4 buffers and every APB sink 3 buffers
behind the test bypass, where repair had built 3 to 10 and 2 to 5. Only 867
of the 7,709 RESET_B pins carry a reset; the others are tied. The worst
recovery moved from +0.466 ns (shift, slow) to +0.991 ns on the 1.0.1 flow,
0.285 ns of it from the tree. The chains reordered by clock leaf took the
hold cells on scan data paths from 2,082 to 1 (count of step 7).

4 Open
======

Power outside the SRAMs moved by 1.2% at most. The stock tree's mean
arrival fell from 1.773 to 1.50 ns as the placement changed (steps 4 to 7),
which takes the reference arrival more than 0.1 ns from release 1.0.1's.
Both are the clock tree's, which r15 rebuilds.
