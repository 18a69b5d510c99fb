.. ----------------------------------------------------------------------------
.. r33_release.rst  Release run of release 1.4
.. ----------------------------------------------------------------------------

===================================
r33: the release run of release 1.4
===================================

1 Run
=====

r33 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone
of 34738fa with an empty HOME: the layout from synthesis on, with the
tie-tree sizing of the ECO (2b8cc27), the views, the whole sign-off, then
the correlation and the count on its results. A CI dry run at four threads
(``bash .ci/run`` on a clean clone of the same commit) ran beside it and
passed in 74 minutes. The sign-off run ended 102 minutes after the start,
and its faults check took 52 of them. It gave SIGNOFF FAIL with DRC's TM2.c as the one failing
item: 31 checks passed, the rebuilt views equal the committed ones, the 31
planted faults were caught and the record of r32 was matched in 16 of 16
items.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  crossings    7 of 7 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   19 of 19 items passed, 143 s
   PASS  corners      12 of 12 items passed, 150 s
   PASS  slack        39 of 39 items passed, 150 s
   PASS  grid         7 of 7 items passed, 988 s
   PASS  clocks       16 of 16 items passed, 1161 s
   PASS  exceptions   3 of 3 items passed, 1161 s
   PASS  constrained  19 of 19 items passed, 1161 s
   PASS  sdc          21 of 21 items passed, 1162 s
   PASS  rtl          7 of 7 items passed, 1604 s
   PASS  macros       7 of 7 items passed, 1622 s
   PASS  bench        16 of 16 items passed, 1690 s
   PASS  equiv        6 of 6 items passed, 1692 s
   PASS  lvs          10 of 10 items passed, 1773 s
   PASS  routing      6 of 6 items passed, 2024 s
   PASS  coverage     3 of 3 items passed, 2091 s
   FAIL  drc          3 of 4 items passed, 2151 s
   PASS  power        4 of 4 items passed, 2241 s
   PASS  gatesim      24 of 24 items passed, 2245 s
   PASS  mutants      2 of 2 items passed, 2307 s
   PASS  ir           2 of 2 items passed, 2664 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       31 of 31 items passed, 3106 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tnr (not signed off): 31 passed; failed: drc; not applicable: frozen, levels
         CORR_SIGNOFF=build/signoff/tnr/timing/$mode/${entry#*:}/sta.tsv \

The DRC failure is the pending item ``rule/TM2.c`` (0% TopMetal2 density
against 25%), with its 'tool:' reason. Coverage is 99.349% of lines and
98.805% of branches, and the mutants were caught 30 of 30 and 19 of 20; the
survivor is mutant 96 of r32's record. The worst data transition is 1.334 ns
at the slow corner (``u_xbus_pipe.out_data[5]``), against 7 pins at 1.78 ns
in r32. ``make correlate``, ``make count`` and both fault targets passed.

2 Figures
=========

The table gives the figures of the run and of ``make count``,
``make report-clock`` and ``make em`` on it, in the clone.

.. table:: Figures of r33

   ========================================== ==================================
   Figure                                     r33
   ========================================== ==================================
   setup slack, slow, func / shift            +0.599 / +0.642 ns
   hold slack, fast                           +0.071 ns
   power, total / SRAMs / clock tree          102.00 / 43.94 / 8.06 mW
   cell area, cells                           817,001 um2, 42,349
   static IR drop, VDD                        0.125% (1.5 mV)
   hold cells (on SRAM inputs)                275 (18)
   ``core_clk`` levels, registers             12, 9 below the root delay
   insertion spread, slow                     0.343 ns
   port-register skew, slow                   0.149 ns (``core_clk``),
                                              0.071 ns (``apb_clk``)
   reference arrival, slow                    1.694/1.952 ns (``core_clk``),
                                              1.159/1.343 ns (``apb_clk``)
   reference arrival, fast                    0.707/0.826 ns, 0.481/0.564 ns
   smallest SRAM clock lead, slow             0.877 to 0.889 ns; fast 0.340 to
                                              0.351 ns
   supply EM, worst ratio                     0.261 (Metal1 grid), SRAM 0.033,
                                              clock 0.125, active 0.044
   ========================================== ==================================

3 Not run
=========

No separate record run was made on this layout: r33 compared it with the
record that r32 wrote on the layout before the tie-tree sizing. The
spare and stall-path reports were made on r32's layout in the working tree
and were not repeated in the clone. Commit 728a574 changes the testbench
after r33, and its function checks ran as r34 alone.
