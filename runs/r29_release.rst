.. ----------------------------------------------------------------------------
.. r29_release.rst  Release run of release 1.3.1
.. ----------------------------------------------------------------------------

================================
r29: the release run of 1.3.1
================================

1 Run
=====

r29 is ``make signoff-eco THREADS=8 SIGNOFF_ARGS=--release`` on a clean
clone of 5f3a9d9, started at 05:02. It built release 1.3's layout,
which passed the fingerprint check on all 165 items, applied the change,
synthesised the patched RTL, built the views and ran the change's
sign-off (``eco/tnr.toml``), then ``make eco-checks``, ``make eco-taps``,
``make em`` and ``make count`` on its results.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  crossings    7 of 7 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   19 of 19 items passed, 180 s
   PASS  corners      12 of 12 items passed, 181 s
   PASS  slack        39 of 39 items passed, 185 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  frozen       14 of 14 items passed, 233 s
   PASS  lvs          10 of 10 items passed, 868 s
   PASS  clocks       16 of 16 items passed, 1259 s
   PASS  exceptions   3 of 3 items passed, 1260 s
   PASS  constrained  19 of 19 items passed, 1260 s
   PASS  sdc          21 of 21 items passed, 1261 s
   PASS  macros       7 of 7 items passed, 1328 s
   FAIL  drc          3 of 4 items passed, 1549 s
   PASS  equiv        6 of 6 items passed, 1549 s
   PASS  rtl          7 of 7 items passed, 1614 s
   PASS  coverage     3 of 3 items passed, 2062 s
   PASS  power        4 of 4 items passed, 2111 s
   PASS  bench        16 of 16 items passed, 2139 s
   PASS  gatesim      24 of 24 items passed, 2359 s
   PASS  mutants      2 of 2 items passed, 2419 s
   PASS  routing      6 of 6 items passed, 2453 s
   PASS  ir           2 of 2 items passed, 2560 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS

The rebuilt views equal the committed ones in ``eco/views``, and the
``[frozen]`` check passed on every kept item and layer. DRC failed on
TM2.c alone, the pending 'tool:' item. The faults check (31 planted
faults, each with its own bench build) and the record check had not
finished 30 minutes later, when the release landed, so r29 gives no
verdict. The run was stopped then, to leave CI the machine's memory, since
the first whole sign-off run of the change had been killed for memory
beside another run.

Its DEF and GDS equal those of the working tree's layout of 6e303f8 to the
byte, so ``make em``, ``make count``, ``make spares``, ``make eco-taps``
and ``make report-stall`` were run there with r29's sign-off parasitics,
power and IR results. In r29's own ``make signoff-eco`` the count would
have failed, since ``scripts/count_layout.tcl`` then skipped every spare
flop by name and found the flag, a port register, outside the tree. It now
reads the list of used spares.

2 Figures
=========

The table gives the figures beside those of release 1.3 (r26 and the
reports of r27's clone).

.. table:: Figures of release 1.3.1

   ======================================== ================= =================
   Figure                                   Release 1.3       Release 1.3.1
   ======================================== ================= =================
   setup slack, both modes (r28)            +0.692 ns         +0.692 ns
   hold slack (r28)                         +0.092 ns         +0.074 ns
   power, workload (r28)                    101.239 mW        101.243 mW
   clock tree power (``make count``)        7.749 mW          7.751 mW
   ``core_clk`` levels, spread, port skew   unchanged         unchanged
   ``apb_clk`` mean insertion, slow         1.251 ns          1.252 ns
   supply EM, worst ratio (Metal1)          0.269             0.269
   clock / active net EM                    0.102 / 0.043     0.102 / 0.043
   stall path setup, slow                   +1.142 ns         +1.142 ns
   stall path worst transition, slow        1.041 ns          1.041 ns
   flag shift hold in / out, fast           none              +0.205 / +0.212 ns
   scan chain 8                             425 flops         426 flops
   ======================================== ================= =================

3 Not run
=========

``make signoff`` of release 1.3 was not run again in this session. Its
RTL, bench, flow, sign-off configuration, views and the ``tnr`` rows of
``runs/signoff.csv`` are unchanged since r27.
