.. ----------------------------------------------------------------------------
.. r13_baseline.rst  Count and correlation of the release 1.0.1 layout
.. ----------------------------------------------------------------------------

======================================================
r13: count and correlation of the release 1.0.1 layout
======================================================

1 Run
=====

The flow of release 1.0.1 (a7fcc5b, run from 5d32f5e, which changes only
records) was built again from a clean build folder at 8 threads. Its
committed views came out unchanged, so this is the layout of r12. Sign-off
ran on it with ``--only slack,clocks,power,parasitics,ir`` (all passed).
The count script of step 1 (``make count``, ``scripts/count_layout.tcl``)
then measured the final database with that run's SPEF files and instance
power, and ``scripts/correlate_slack.tcl`` compared the ECO's view of the
routed design with sign-off's slack.

2 Count
=======

The count reads one corner a session. Insertion delays are the midpoint of
the early and late arrival with the 5% derates, and the reference arrival
is the register that sign-off's helper picks at the mean, early and late.
The table gives the baseline of every target of release 1.1.

.. table:: Release 1.0.1 layout, ``make count`` on the final database

   ========================================== ==========================
   Figure                                     Value
   ========================================== ==========================
   hold cells (repair's ``hold`` instances)   2,779
   of these on scan data paths (SCD)          2,082
   of these on SRAM inputs                    263
   placed cells without decap, tap and fill   43,145
   their area                                 823,825 um2
   ``core_clk`` tree cells                    1,765 (clock gates included)
   ``core_clk`` levels, registers             13 to 16
   ``core_clk`` levels, SRAM clock pins       9 to 11
   ``core_clk`` insertion, registers, slow    1.653 to 2.198 ns, mean 1.774
   ``core_clk`` insertion, registers, fast    0.684 to 0.856 ns, mean 0.733
   reference arrival, slow                    1.631 early, 1.915 late
   reference arrival, fast                    0.666 early, 0.800 late
   port register skew, slow                   0.418 ns (sign-off: 0.419)
   port register skew, fast                   0.094 ns
   smallest SRAM clock lead, slow             0.262 ns (``g_ltr_sram[0]`` address)
   smallest SRAM clock lead, fast             0.133 ns
   power, SRAMs                               43.913 mW
   power, clock tree                          9.303 mW
   power, registers                           35.473 mW
   power, combinational logic                 15.219 mW
   power, hold cells                          0.664 mW
   power, total                               104.635 mW
   ========================================== ==========================

Power outside the SRAMs is 60.72 mW. The reference arrival differs from
the figures of the integration notes (1.625/1.911 ns slow, 0.688/0.819 ns
fast), which came from the model check on the views' unscaled parasitics.
Release 1.1 is held to the count's own figures above, taken by the same
script on both layouts.

The count fails, as ``make count-faults`` shows, on a database without a
clock tree ("no clock tree ... no cell is named clkbuf_*"), on a missing
SPEF, and on a missing, cut or empty power file, each with its own message.

3 Correlation
=============

Sign-off extracts the final layout once and scales the capacitance by 1.12
for its slow corner and 0.88 for its fast one (the ``*C_UNIT`` of its SPEF
files). The flow of release 1.0.1 read one unscaled SPEF at both corners.
On the 200 worst endpoints of each check in each mode and corner of
sign-off's timing, the difference of the ECO's slack from sign-off's was:

.. table:: ECO slack minus sign-off slack, 200 worst endpoints (ns)

   ============= ================ ================ ================ ================
   Mode, corner  Setup, unscaled  Setup, scaled    Hold, unscaled   Hold, scaled
   ============= ================ ================ ================ ================
   func slow     -0.360..+0.260   -0.471..-0.016   -0.093..+0.011   -0.090..+0.019
   func fast     -0.127..-0.040   -0.105..-0.023   -0.044..+0.015   -0.044..+0.010
   shift slow    +0.081..+0.145   +0.004..+0.057   -0.064..+0.011   -0.090..+0.009
   shift fast    -0.021..+0.014   +0.008..+0.046   -0.044..+0.007   -0.044..+0.010
   ============= ================ ================ ================ ================

With the scaled extraction the ECO reads at most 19 ps more hold slack
and at most 57 ps more setup slack than sign-off. The largest setup
difference is the shift-mode recovery from ``core_rst_n``, whose input
delay counts from the reference register. Where the ECO reads less slack
than sign-off, the router's timer is the cause: with sign-off's own SPEF
on the same layout it reads late loads about 8% higher and early loads
lower than sign-off's timer (``u_blend.b5_longterm_term[1][13]``: 0.838 ns
against 1.178 ns).

The ECO's margins of release 1.0.1 (0.12 ns hold, 0.5 ns setup) cover far
more than this, and the ECO added about 1,700 of the 2,779 hold cells.
