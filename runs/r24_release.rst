.. ----------------------------------------------------------------------------
.. r24_release.rst  Release 1.2: release run r24
.. ----------------------------------------------------------------------------

==================================
r24: release 1.2 of the tnr block
==================================

1 Run
=====

r24 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone
of bbed9f9, in 49 minutes, while a CI run used four more threads. It
rebuilt synthesis, the flow, the views and the whole sign-off from the
commit's files. The layout is that of a198801, recorded in r22: the views
equal the committed ones (rebuilt 5 of 5), and the record matched 16 of 16
figures of ``runs/signoff.csv``. The commits after a198801 up to bbed9f9
add r22's record (``runs/signoff.csv``), documents, run records, pictures
and report scripts, and leave the flow unchanged.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        39 of 39 items passed, 359 s
   PASS  lvs          10 of 10 items passed, 806 s
   PASS  clocks       16 of 16 items passed, 821 s
   PASS  power        4 of 4 items passed, 1326 s
   PASS  gatesim      24 of 24 items passed, 1530 s
   PASS  mutants      2 of 2 items passed, 1548 s
   FAIL  drc          3 of 4 items passed, 1649 s
   PASS  ir           2 of 2 items passed, 1838 s
   PASS  faults       24 of 24 items passed, 712 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tnr (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

31 checks passed, the lock check among them. The DRC check failed on TM2.c
alone (TopMetal2 at 0% of the 25% global minimum), which stays open with
its 'tool:' reason in ``signoff/pending``. A release allows no open item,
so the verdict is SIGNOFF FAIL with that one item, as for releases 1.0.1,
1.1 and 1.1.1. After the sign-off run, ``make correlate`` passed (the
ECO's slack lies below sign-off's on the 200 worst endpoints of every
check, mode and corner), and ``make count`` and both fault targets passed.

2 Figures
=========

The figures below are those of r24's sign-off run, its count, and
``make report-stages`` in the same clone.

.. table:: Sign-off figures of r24

   ================================== ================ ============================
   Figure                             Limit            r24
   ================================== ================ ============================
   setup slack, worst mode and corner 0 ns             +0.541 ns (``shift``, slow)
   setup slack, ``func`` slow         0 ns             +0.672 ns
   hold slack, both modes             0 ns             +0.103 ns (fast)
   throughput                         249 Msample/s    276.8 Msample/s
   logic cells                        about 31,000     28,981 (40,946 placed)
   static IR drop, worst rail         3%               0.124% (1.49 mV)
   power, typical corner, workload    none             102.09 mW, SRAMs 43.94 mW
   clock tree power                   none             8.18 mW
   coverage (lines, branches)         90%              98.651%, 97.468%
   mutants caught (all, control)      85%, 70%         30 of 30, 20 of 20
   planted faults caught              all              24 of 24
   ================================== ================ ============================

.. table:: Count and stage figures of r24

   ================================== ===========================================
   Figure                             r24
   ================================== ===========================================
   hold cells                         504, 81 of them on SRAM inputs, 1 on scan
   ``core_clk`` levels                12 to every register, 3 of them the root
                                      delay; ``apb_clk`` 9
   register insertion, slow           1.707 to 1.982 ns (spread 0.275 ns)
   port-register skew, slow           0.147 ns ``core_clk``, 0.052 ns
                                      ``apb_clk``
   reference arrival, slow and fast   1.717/1.986, 0.716/0.835 ns
   slowest stage, 200 worst ``func``  0.906 ns (``sg13g2_inv_1``, a setup
   paths, slow                        repair buffer); 12 stages over 0.5 ns,
                                      4 of them hold delay cells
   ================================== ===========================================

Every figure equals the record run r22 on the same layout.

3 Activity after the gating
===========================

``make activity`` read r24's run again, the report of step one on the
release layout, in the same workload run as r20's report on release 1.1.1.
The whole report is ``r24_activity.txt``, written by
``scripts/activity_report.py``. It finds no candidate left.

.. table:: The gated APB groups, r20 against r24

   ===================================== ======= ====== ====== ==========
   Group                                 Release Regs   Runs   Power (mW)
   ===================================== ======= ====== ====== ==========
   ``u_apb_regs.shadow``                 1.1.1   200    1.000  0.468
   ``u_apb_regs.programmed``             1.1.1   200    1.000  0.466
   ``u_apb_regs.u_shadow_gate``          1.2     200    0.000  0.001
   ``u_apb_regs.u_programmed_gate``      1.2     200    0.001  0.001
   ===================================== ======= ====== ====== ==========

.. table:: Power rows of the report, r20 against r24

   ====================================== ============ ============
   Row                                    r20 (mW)     r24 (mW)
   ====================================== ============ ============
   register groups                        40.955       38.975
   shared clock tree                      3.313        2.635
   SRAMs and their clock buffers          44.001       44.275
   physical cells                         0.064        0.064
   rest of the logic                      16.129       16.145
   total, equal to the power table        104.461      102.094
   ====================================== ============ ============

The SRAMs' own branches take 0.337 mW in 13 cells against 0.062 mW in
release 1.1.1, since each column now has its own branch from beside the
root driver. The register groups lost 1.98 mW and the shared tree 0.68 mW.

4 Other releases and items not run
==================================

The kit's extra DRC rules are not run by a release of this size.

Release 1.1.1 was built from a clean clone of cf21298 as this release's
baseline (r20). Releases 1.1 (198446d), 1.0.1 (a7fcc5b) and 1.0 (5fec115)
were built again from clean clones of their commits with ``make final
views`` at four threads, in 2 to 2.5 minutes each, and sign-off's rebuilt
check found the views of each equal to those committed at its commit (5
of 5 each). Their whole sign-off runs were not repeated.
