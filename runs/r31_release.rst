.. ----------------------------------------------------------------------------
.. r31_release.rst  Release run of release 1.3.1, complete
.. ----------------------------------------------------------------------------

======================================
r31: the complete release run of 1.3.1
======================================

1 Run
=====

r31 is ``make signoff-eco THREADS=8 SIGNOFF_ARGS=--release`` on a clean
clone of 0886a6a with an empty home folder, started at 10:44. It built
release 1.3's layout, which passed the fingerprint check on all 165 items,
applied the change, synthesised the patched RTL, built the views and ran
the change's sign-off (``eco/tnr.toml``), then ``make eco-checks``,
``make eco-taps`` with its faults, ``make em`` and ``make count`` on its
results. 0886a6a holds the sources of 5f3a9d9, which r29 ran, and the
count's reading of the used-spares list, without which ``make count``
fails on the changed layout (r29, section 1).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 27 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  electrical   19 of 19 items passed, 193 s
   PASS  slack        39 of 39 items passed, 201 s
   PASS  corners      12 of 12 items passed, 202 s
   PASS  frozen       14 of 14 items passed, 236 s
   PASS  crossings    7 of 7 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 608 s
   PASS  macros       7 of 7 items passed, 1113 s
   PASS  clocks       16 of 16 items passed, 1272 s
   PASS  constrained  19 of 19 items passed, 1272 s
   PASS  exceptions   3 of 3 items passed, 1272 s
   PASS  sdc          21 of 21 items passed, 1274 s
   PASS  lvs          10 of 10 items passed, 1384 s
   PASS  bench        16 of 16 items passed, 1843 s
   FAIL  drc          3 of 4 items passed, 1844 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
   PASS  power        4 of 4 items passed, 2128 s
   PASS  rtl          7 of 7 items passed, 2174 s
   PASS  coverage     3 of 3 items passed, 2206 s
   PASS  gatesim      24 of 24 items passed, 2506 s
   PASS  mutants      2 of 2 items passed, 2534 s
   PASS  routing      6 of 6 items passed, 2566 s
   PASS  ir           2 of 2 items passed, 2658 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       31 of 31 items passed, 3259 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tnr-eco (not signed off): 32 passed; failed: drc; not applicable: levels

32 checks passed, ``[frozen]`` and ``goals`` (zero cells added, removed,
resized and moved) among them. The 31 planted faults, the eight of the new
behaviour and release 1.3's 23 bench faults retargeted to the patched copy,
were each caught by the patched bench, and the record matched the
``tnr-eco`` rows of ``runs/signoff.csv`` (r28) in 16 of 16 items: setup
slack +0.692 ns, hold slack +0.074 ns, power 101.24 mW. DRC failed on
TM2.c alone, the pending 'tool:' item. A release allows no open item, so
the verdict is SIGNOFF FAIL with that one item, as for release 1.3 (r27,
r30).

2 Earlier attempts
==================

Two release runs of 0886a6a came before r31, each on its own clean clone.

- 08:03: its sign-off ran beside r30, and the kernel ended its sign-off
  process for memory at 09:09, in the faults check. Every check before
  faults had passed but DRC (TM2.c).
- 09:45, alone: every check passed but DRC (TM2.c) and faults, whose 26
  errors all read "No space left on device" while copying the project for
  a fault's bench. The copies that the ended and stopped runs had left in
  the temporary folder (48 GB) had filled the disk. Its record check
  passed 16 of 16, with setup slack +0.692 ns, hold slack +0.074 ns and
  101.24 mW. After the sign-off run, ``make eco-checks``,
  ``make eco-taps`` and its faults, ``make em`` and ``make count`` passed
  there, and its DEF and GDS equal the working tree's to the byte.

The leftover copies were removed before r31 started.

3 Reports on the run
====================

The reports below ran in ``make signoff-eco`` after the sign-off run, on
its own results.

.. code-block:: text

   fingerprint_layout: PASS, all 165 items of build/final/tnr.def match eco/base_fingerprint.txt
   eco-base-faults: moved base refused
   spares (used list, revision 0x02): PASS
   chain 8: apb_clk, 426 flops, 1822 bits compared, 0 mismatches in pass 1, 0 in pass 2, 0 unknown
   SCAN SHIFT PASS
   stall path slow: PASS
   hold u_apb_regs.access_error$_DFF_PP0_/Q  to spare_27_flop0/SCD                     slack 0.205 ns
   hold spare_27_flop0/Q                     to u_apb_regs.access_valid$_DFF_PP0_/SCD  slack 0.212 ns
   clock_apb_leaf22394       clock  8 loads  0.171 ns slow (limit 0.21)
   apb_reset_tree_1_1017199  data   8 loads  0.176 ns slow (limit 1.40)
   em: PASS, worst ratio grid 0.269 (Metal1), SRAM 0.033, clock 0.102, active 0.043
   count_layout: 9 used spares counted as functional cells

The figures equal those of ``runs/r29_release.rst``, section 2: the
flag's shift hold at the fast corner, the chosen leaves at the slow corner,
the EM ratios, and the count's summary, which differs from the one of the
working tree's layout only in the paths of its parasitics and power files.
The count's nine used spares are the eight gates and the flop of group 27.

All lines above are r31's own, and the 09:45 attempt gave the same. The
make ended with status 2 because the sign-off verdict is SIGNOFF FAIL
(TM2.c); every step after the sign-off run passed.
