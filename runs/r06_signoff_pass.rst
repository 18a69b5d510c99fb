.. ----------------------------------------------------------------------------
.. r06_signoff_pass.rst  Whole sign-off run with the recorded figures
.. ----------------------------------------------------------------------------

=====================================
r06: whole sign-off run, SIGNOFF PASS
=====================================

1 Run
=====

The layout of r04 was built again in a clean checkout of commit 0794a9c
(RTL of 14334e2) at eight threads. Its netlist, DEF and GDS equalled those of
r04 byte for byte. The whole sign-off run with ``--record`` then wrote
``runs/signoff.csv``. The verdict and the checks were these:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   N/A   lock         no lock was compared (one line of the report, shortened here)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clean checkout had no locked limits beside it, so ``lock`` was not
applicable there. In the project's own tree the lock compare passes.

.. table:: Main figures

   ============================== ================================
   Figure                         Value
   ============================== ================================
   setup slack, worst             +0.278 ns (shift, slow)
   setup slack, func slow         +0.292 ns
   hold slack, worst              +0.068 ns (func, fast)
   clock skew                     0.260 ns
   throughput, workload run       276.8 Msample/s
   power, workload run            105.6 mW
   static IR drop                 0.14% (1.6 mV)
   logic cells, synthesized       29,243 (30,897 with buffers)
   placed cells without fill      41,529
   utilization, placed            56.8%
   lines and branches covered     98.7%, 97.5%
   mutants caught                 100% (30 of 30), control 100%
   ============================== ================================

2 Later commits
===============

Later commits moved the router's own commands into ``tools/`` and added
checks and CI steps. A rebuild after that change gave the same netlist, DEF
and GDS, so the figures above still hold for the layout that the flow builds.

A whole run in the project's own tree (r07, same netlist, DEF and GDS,
flow of 349970a) then gave ``SIGNOFF PASS tnr: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, with ``lock`` passed and ``record`` passed
(16 of 16 figures within 2% of signoff.csv).

3 Not checked
=============

DRC density was not checked, and the SRAMs are black boxes to DRC and LVS.
The IR drop is fed at the TopMetal1 pins with ideal supplies.
