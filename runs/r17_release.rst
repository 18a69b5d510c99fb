.. ----------------------------------------------------------------------------
.. r17_release.rst  Release 1.1: record run r16 and release run r17
.. ----------------------------------------------------------------------------

=========================================
r16 and r17: release 1.1 of the tnr block
=========================================

1 Runs
======

r16 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in the main tree
on the layout of be87003, the commit that published the views. It wrote
``runs/signoff.csv`` and gave SIGNOFF OPEN: 30 checks passed (lock
included), the kit's extra DRC rules passed, and only rule TM2.c of the DRC
check is open, with its 'tool:' reason in ``signoff/pending``. The record
was committed as 198446d, which is release 1.1.

r17 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone
of 198446d, in 21 minutes. It rebuilt the whole flow and the views, and
gave 30 checks passed, record 16 of 16, rebuilt 5 of 5, planted faults 5 of
5, and the DRC check failed on TM2.c alone. A release allows no open item,
so the release verdict is SIGNOFF FAIL with that one item, as for release
1.0.1. The lock check was not applicable in the clone; it passed in r16.
The worst paths of r17 equal those of r16 (``runs/r16_paths.txt``), and
``make correlate``, ``make count`` and both fault targets passed after the
sign-off run. A CI run (``THREADS=4 bash .ci/run``) on another clean clone
of 198446d passed in 19 minutes 50 seconds.

2 Figures
=========

The count below is ``make count`` on the final database with the release
run's parasitics and instance power, against the same script on release
1.0.1 (r13).

.. table:: Release 1.1 against release 1.0.1

   ========================================= =================== ===================
   Figure                                    Release 1.0.1 (r13) Release 1.1 (r17)
   ========================================= =================== ===================
   hold cells                                2,779               618
   of these on SRAM inputs                   263                 66
   of these on scan data                     2,082               3
   power outside the SRAMs                   60.72 mW            60.52 mW
   clock tree power                          9.30 mW             9.58 mW
   port register skew, slow                  0.419 ns            0.205 ns
   cell area without decap, tap and fill     823,825 um2         802,186 um2
   placed cells                              43,145              41,181
   ``core_clk`` levels, registers            13 to 16            14 to 17 (one is
                                                                 the root delay)
   insertion, registers, slow                1.653 to 2.198 ns   1.699 to 1.997 ns
   insertion, registers, fast                0.684 to 0.856 ns   0.725 to 0.853 ns
   reference arrival, slow                   1.631/1.915 ns      1.627/1.939 ns
   reference arrival, fast                   0.666/0.800 ns      0.687/0.845 ns
   smallest SRAM lead, fast                  0.133 ns            0.298 ns
   worst setup (shift, slow in 1.0.1)        +0.466 ns           +0.426 ns
   worst hold (fast)                         +0.132 ns           +0.068 ns
   static IR drop, worst rail                0.091%              0.161%
   power, workload run                       104.6 mW            104.5 mW
   ========================================= =================== ===================

The worst setup path is now in mode ``func`` at the slow corner, and the
shift-mode recovery from ``core_rst_n`` reads +0.526 ns. Hold is lower
because the repair margins now follow the measured correlation (r14). On
the 200 worst endpoints of each check, mode and corner of r17, the ECO
never read more slack than sign-off, within margins of 10 ps for hold and
0 for setup.

.. table:: SRAM paths, worst slack over the eight SRAMs (``make report-clock``)

   ==================== ============== ============== ============== ==============
   Path                 1.0.1 slow     1.1 slow       1.0.1 fast     1.1 fast
   ==================== ============== ============== ============== ==============
   SRAM input setup     +2.569         +1.479         +5.257         +4.893
   read address         +5.408         +3.841         +6.177         +5.699
   write data           +4.397         +3.909         +5.899         +5.686
   read data            +1.138         +1.209         +4.779         +4.821
   SRAM input hold      +0.317         +0.205         +0.111         +0.056
   ==================== ============== ============== ============== ==============

The larger lead takes about 1.1 ns from the SRAM input setup at the slow
corner and gives the read data path 0.07 ns, which binds there. At the slow
corner the SRAM clocks now lead their earliest input registers by 0.63 to
0.94 ns.

The reset trees put every core reset sink 4 buffers and every APB reset
sink 3 buffers behind the test bypass (the flow's log of r17). Sign-off's
worst recovery and removal slacks of the two runs are below. Mode ``shift``
has no removal check, because the constraints waive hold at the reset pins
and the bypass passes the pins in test mode.

.. table:: Recovery and removal, worst slack (ns)

   ============ ========= ============= =============
   Mode         Corner    Release 1.0.1 Release 1.1
   ============ ========= ============= =============
   ``func``     slow      +1.819/+0.690 +1.840/+0.627
   ``func``     fast      +3.257/+0.237 +3.236/+0.219
   ``shift``    slow      +0.466/none   +0.526/none
   ``shift``    fast      +2.648/none   +2.595/none
   ============ ========= ============= =============

Each entry is recovery/removal. In mode ``func`` the worst recovery is the
shadow reset synchronizer's second stage, which the trees do not drive, and
the worst removal is the shadow's valid flag. In mode ``shift`` it is the
core reset through the bypass and the tree (``u_blend.tag[38]``).

Stall path (``make report-stall`` in r16's tree on the same layout): setup
+0.329 ns slow and +2.699 ns fast, hold +0.937 ns slow and +0.283 ns fast,
worst transition 1.675 ns slow and 0.551 ns fast, all within Liberty's
limits. The ready port's setup into the forward hold copy fell from +0.769
to +0.329 ns at the slow corner.

Metal densities of the final GDS from the kit's density deck in r17:
Activ 38.6%, GatPoly 24.4%, Metal1 41.0%, Metal2 37.7%, Metal3 36.5%, Metal4
42.9%, Metal5 46.3%, TopMetal1 37.7%, TopMetal2 0%.

3 Targets missed
================

Power outside the SRAMs fell by 0.3%, against a target of 10%. Registers
take 34.8 of the 60.5 mW, and their clock pins' internal power is set by
the RTL's clock gating, which the frozen RTL keeps. Hold cells, the size-
down of 2,200 cells and the correlated margins took about 1 mW, and the
clock tree gave 0.3 mW back. The floorplan tree of r15 reached a port skew
of 0.147 ns but drew 14.5 mW of clock power.

The port register skew is 0.205 ns against 0.15 ns. The stock tree leaves
the crossing-bus and writer port registers on late leaves, and moving those
leaves to earlier taps made it worse (r15).

Clock tree levels, insertion spread and clock power: the spread narrowed
(0.298 against 0.545 ns at the slow corner), the levels below the root stay
at 13 to 16 with one root delay buffer above them, and the clock power rose
by 0.28 mW.

SRAM-input delay cells: 66 remain where the tap levels leave a lead of 0.30
ns at the fast corner, against the 0.36 ns aimed at.

4 Not checked
=============

The SRAMs are black boxes to DRC and LVS, as in release 1.0.1. The
release run leaves out the kit's extra DRC rules, which passed in r16.
