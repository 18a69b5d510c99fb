.. ----------------------------------------------------------------------------
.. r12_release.rst  Record run and release run of release 1.0.1
.. ----------------------------------------------------------------------------

====================================================
r11 and r12: record run and release run of 1.0.1
====================================================

1 Runs
======

Run r11 was the whole sign-off without the release bars, with ``--record``,
on the layout of d054d4a built in the project's tree at eight threads. It
ran the kit's extra DRC rules too, all of which passed, and wrote
``runs/signoff.csv``. Its verdict was SIGNOFF OPEN: 30 checks passed, and
all that failed, rule TM2.c, is on ``signoff/pending``. The file was then
committed as a7fcc5b, which is release 1.0.1.

Run r12 cloned a7fcc5b afresh beside the locked limits and built it from the
sources with ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, which builds
the final layout and the views and then runs the whole sign-off with its
release bars. The build and the run took 36 minutes 39 seconds. The
committed views equalled the ones just built (``rebuilt``), and the main
figures equalled those of r11 (``record``, 16 of 16), so the clean build
gave the same layout. The checks ended as below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  placement    3 of 3 items passed, 188 s
   PASS  bench        16 of 16 items passed, 202 s
   PASS  parasitics   3 of 3 items passed, 244 s
   PASS  electrical   19 of 19 items passed, 245 s
   PASS  corners      12 of 12 items passed, 250 s
   PASS  slack        39 of 39 items passed, 250 s
   PASS  crossings    7 of 7 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 513 s
   PASS  grid         7 of 7 items passed, 595 s
   PASS  exceptions   3 of 3 items passed, 773 s
   PASS  constrained  19 of 19 items passed, 773 s
   PASS  clocks       16 of 16 items passed, 773 s
   PASS  sdc          21 of 21 items passed, 774 s
   PASS  lvs          10 of 10 items passed, 943 s
   PASS  macros       7 of 7 items passed, 1237 s
   PASS  rtl          7 of 7 items passed, 1273 s
   PASS  power        4 of 4 items passed, 1376 s
   PASS  gatesim      24 of 24 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 1639 s
   PASS  routing      6 of 6 items passed, 1725 s
   FAIL  drc          3 of 4 items passed, 1810 s
   PASS  ir           2 of 2 items passed, 1922 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 125 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tnr (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

Every check passed except rule TM2.c of ``drc``. The kit's density deck
judges the global density of TopMetal2 over the block (0% against 25%),
and the block leaves TopMetal2 free for the chip's grid, so the item stays on
``signoff/pending`` with a reason that starts with 'tool:', as in release
1.0. A release run allows no open item, so the verdict is SIGNOFF FAIL.
``make power-sources`` stands in for the rule (26.2% of the block's
TopMetal2 under the assumed chip straps).

The ``faults`` check planted the five faults of the configuration, and each
was caught as the table shows.

.. table:: Planted faults in r12

   ============================== ===========================================================
   Fault                          Caught by
   ============================== ===========================================================
   ``settings_load_in_stall``     bench run ``stalls``: the frame's blocks differ from the model
   ``commit_lost_before_reload``  bench run ``resets`` (seed 5): the rows after the reload
                                  differ from the model
   ``read_outside_window``        bench run ``workload``: the SRAM wrapper's assertion, read
                                  and write of one word at one edge
   ``skid_hold_on_push``          bench run ``stalls``: the skid's assertion, a beat pushed
                                  into a full skid
   ``hold_copy_moved``            ``make check-stall`` exits with 2 and prints "outside its
                                  region"
   ============================== ===========================================================

.. table:: Main figures

   ============================== ======================================
   Figure                         Value
   ============================== ======================================
   setup slack, func slow         +0.639 ns
   setup and recovery, worst      +0.466 ns (shift, slow, ``core_rst_n``)
   hold slack, worst              +0.132 ns (func, fast)
   hold slack, shift fast         +0.136 ns
   clock skew                     0.546 ns
   port register skew, core_clk   0.419 ns against 0.5 ns (slow)
   core_clk mean arrival          1.773 ns slow, 0.726 ns fast
   throughput, workload run       276.8 Msample/s
   power, workload run            104.6 mW (SRAMs 43.9, clock 9.3)
   static IR drop, fed at the     VDD 0.091% (1.09 mV), VSS 0.057%
   chip's strap crossings         (0.68 mV)
   logic cells, synthesized       29,243 (30,897 with buffers)
   placed cells without fill      43,145, 823,825 um2
   utilization                    57.3%
   wire length                    3.186 m, 345,437 vias
   lines and branches covered     98.7%, 97.5%
   mutants caught                 100% (30 of 30), control 100%
   ============================== ======================================

Metal densities of the final GDS, from the kit's density deck in r12:
Activ 38.6%, GatPoly 24.2%, Metal1 40.9%, Metal2 37.9%, Metal3 37.3%, Metal4
44.0%, Metal5 47.4%, TopMetal1 37.7%, TopMetal2 0%.

The port register skew is the blend hold copy's clock, 2.192 ns against the
mean of 1.773 ns at the slow corner. The copy now sits in the blend region,
away from the port logic and the other port registers (r10).

2 Worst paths
=============

``runs/r12_paths.txt`` holds the worst setup and hold path of each mode at
each corner and the worst transition and capacitance items, as
``scripts/path_excerpts.py`` read them from this run's reports. What limits
each is below.

.. table:: Worst paths and what limits them

   ==================== ======== ==================================================
   Path                 Slack    Limit and next step
   ==================== ======== ==================================================
   setup, shift, slow   +0.466   ``core_rst_n`` to ``u_fwd_reader.ram_tag[8]``
                                 under its maximum delay, through the test bypass
                                 and 11 stages of the reset fan-out. Next: a reset
                                 tree built like a clock tree.
   setup, func, slow    +0.639   ``u_blend.pair_q[4]`` to ``u_blend.b1_current[12]``,
                                 17 stages, with a ``nor4_1`` (1.11 ns) and a
                                 ``nand4_1`` (0.68 ns) the largest. The ECO's setup
                                 margin of 0.5 ns now covers it.
   setup, fast          +2.173   ``fwd_tvalid`` into the forward writer's address
                                 register. No action.
   hold, func, fast     +0.132   forward writer data into ``g_fwd_sram[1]``
                                 ``A_DIN[3]``. The SRAM's hold, against a clock lead
                                 of 0.15 ns at this corner. No action.
   hold, shift, fast    +0.136   scan path inside the long-term writer. No action.
   transition           +0.201   ``A_DIN[29]`` of ``g_ltr_sram[3]``, 0.179 ns against
                                 0.380 ns (fast). No action.
   capacitance          +28 fF   ``rebuffer10620/X``, 272 fF against 300 fF at the
                                 slow corner. No action.
   ==================== ======== ==================================================

3 Not checked
=============

The kit's extra DRC rules are left out of a release of over 10,000 cells;
they ran and passed in r11 on the same layout. The SRAMs are black boxes to
DRC and LVS. The ``rtl`` check's proof rests on 20,000 random cycles for 18
of its 25,850 compare points (bits of ``u_blend.b5_forward_term``). The
worst-path table reads the reports of this run and was not checked against
a second tool.
