.. ----------------------------------------------------------------------------
.. r09_release.rst  Release run of release 1.0
.. ----------------------------------------------------------------------------

==================================
r09: release run of release 1.0
==================================

1 Run
=====

Commit 5fec115 was cloned afresh beside the locked limits and built from the
sources with ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, which builds
the final layout and the views and then runs the whole sign-off with its
release bars. The build and the run took 43 minutes 42 seconds. The
committed views equalled the ones just built (``rebuilt``), and the main
figures equalled ``runs/signoff.csv`` (``record``, 16 of 16). The checks
ended as below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 6 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  placement    3 of 3 items passed, 88 s
   PASS  antenna      1 of 1 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  crossings    7 of 7 items passed, 299 s
   PASS  bench        16 of 16 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 393 s
   PASS  electrical   19 of 19 items passed, 394 s
   PASS  corners      12 of 12 items passed, 395 s
   PASS  slack        39 of 39 items passed, 395 s
   PASS  coverage     3 of 3 items passed, 580 s
   PASS  rtl          7 of 7 items passed, 686 s
   PASS  macros       7 of 7 items passed, 725 s
   PASS  exceptions   3 of 3 items passed, 802 s
   PASS  constrained  19 of 19 items passed, 802 s
   PASS  clocks       16 of 16 items passed, 802 s
   PASS  sdc          21 of 21 items passed, 804 s
   PASS  power        4 of 4 items passed, 1000 s
   PASS  lvs          10 of 10 items passed, 1242 s
   PASS  gatesim      24 of 24 items passed, 1638 s
   PASS  mutants      2 of 2 items passed, 1752 s
   FAIL  drc          3 of 4 items passed, 1901 s
   PASS  ir           2 of 2 items passed, 2039 s
   PASS  routing      6 of 6 items passed, 2423 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tnr (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, faults

Every check passed except one item of ``drc``. The kit's density deck judges
the global density of TopMetal2 over the block (rule TM2.c, 0% against
25%). The block leaves TopMetal2 free for the chip's grid, so the item is on
``signoff/pending`` with a reason that starts with 'tool:'. A release run
allows no open item, so the verdict is SIGNOFF FAIL. Without ``--release``
the command gives SIGNOFF OPEN where all that fails is listed as open, but
no such run was made on this layout. ``make power-sources`` stands in for the
rule: it fails unless the chip straps that the integration notes assume
cover at least 25% of the block's TopMetal2 (26.2%).

.. table:: Main figures

   ============================== ======================================
   Figure                         Value
   ============================== ======================================
   setup slack, worst             +0.589 ns (func, slow)
   setup slack, shift slow        +0.602 ns
   hold slack, worst              +0.112 ns (func, fast)
   hold slack, shift fast         +0.133 ns
   clock skew                     0.221 ns
   core_clk mean arrival          1.599 ns slow, 0.689 ns fast
   throughput, workload run       276.8 Msample/s
   power, workload run            104.7 mW (SRAMs 43.9, clock 9.6)
   static IR drop, fed at the     VDD 0.166% (1.99 mV), VSS 0.055%
   chip's strap crossings         (0.66 mV)
   logic cells, synthesized       29,243 (30,897 with buffers)
   placed cells without fill      42,605, 818,550 um2
   utilization                    57.1%
   wire length                    3.237 m, 351,060 vias
   lines and branches covered     98.7%, 97.5%
   mutants caught                 100% (30 of 30), control 100%
   ============================== ======================================

Metal densities of the final GDS, from the kit's density deck on the same
layout: Activ 38.6%, GatPoly 24.3%, Metal1 40.9%, Metal2 37.8%, Metal3
36.2%, Metal4 43.2%, Metal5 46.4%, TopMetal1 37.7%, TopMetal2 0%.

2 Worst paths
=============

``runs/r09_paths.txt`` holds the worst setup and hold path of each mode at
each corner (start and end point, clock arrivals, the largest stages) and
the worst transition and capacitance items, as ``scripts/path_excerpts.py``
read them from this run's reports. What limits each is below.

.. table:: Worst paths and what limits them

   ==================== ======== ==================================================
   Path                 Slack    Limit and next step
   ==================== ======== ==================================================
   setup, func, slow    +0.589   ``u_blend.slot_q[1]`` to ``u_blend.b1_current[10]``.
                                 A ``nand4_1`` drives 104 fF of wire to one load
                                 (1.59 ns, 1.86 ns slew) and a ``nor4_1`` follows
                                 (1.07 ns), with the capture clock 0.16 ns ahead.
                                 Next: a setup margin in the ECO stage, which would
                                 size or buffer that wire.
   setup, shift, slow   +0.602   ``core_rst_n`` to ``u_fwd_select.winner_lane[0]``
                                 under its maximum delay, through 15 stages of the
                                 reset fan-out. Next: a reset tree built like a
                                 clock tree, with fewer and stronger stages.
   setup, fast          +2.158   ``fwd_tvalid`` into the forward writer's address
                                 register, 0.69 ns after the port budget. No action.
   hold, func, fast     +0.112   long-term writer data into ``g_ltr_sram[1]``
                                 ``A_DIN[27]``. The SRAM asks about 0.35 ns of hold,
                                 and its clock leads the writer by only 0.14 ns at
                                 this corner (0.5 ns slow). Next: a larger lead at
                                 the fast corner, which would free hold cells.
   hold, func, slow     +0.367   same kind, into ``g_ltr_sram[0]``, with a delay
                                 cell of 0.61 ns in the path. No action.
   hold, shift, fast    +0.133   scan path ``u_blend.tag[47]`` to
                                 ``u_out_skid.spare_flags[1]`` (Q straight to the
                                 scan input), capture clock 0.12 ns later. No action.
   transition           +0.263   ``A_DIN`` of an SRAM, 0.117 ns against 0.380 ns
                                 (fast), 0.313 against 0.595 ns (slow). No action.
   capacitance          +13 fF   ``rebuffer2788/X``, 287 fF against 300 fF at the
                                 slow corner. Next: split its load in the ECO
                                 stage if a later change adds to it.
   ==================== ======== ==================================================

3 Not checked
=============

The kit's extra DRC rules are left out of a release of over 10,000 cells.
The SRAMs are black boxes to DRC and LVS. The ``rtl`` check's proof rests
on 20,000 random cycles for 17 of its 25,850 compare points (bits of
``u_blend.b5_forward_term``). The worst-path table reads the reports of this
run and was not checked against a second tool.
