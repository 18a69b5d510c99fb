.. ----------------------------------------------------------------------------
.. r10_hold_copies.rst  Hold copies placed in their regions
.. ----------------------------------------------------------------------------

========================================
r10: hold copies placed in their regions
========================================

1 Finding
=========

The specification, section 7, places each of the four copies of the
registered output stall in the region that it drives. A new check of the
placed and final layouts (``make check-stall``, with
``scripts/check_hold_place.tcl``) splits the core at the inner edges of the
two SRAM columns and at the south edge of their lowest SRAMs, and requires
each copy inside its region or within 100 um of the centroid of the enables
that it drives. On the layout of release 1.0 all four copies failed. The
placer had put them together by the south edge, next to the port logic that
loads them.

.. table:: Hold copies on the final layout of release 1.0

   ================ ===================== ================= ========== ===============
   Copy             Position (um)         Region            Enables    To centroid
   ================ ===================== ================= ========== ===============
   ``hold_fwd_q``   1064.40, 633.15       centre lanes      22         707.7 um
   ``hold_ltr_q``   1063.92, 807.03       centre lanes      22         494.0 um
   ``hold_lanes_q`` 1107.60, 421.47       sequencer, APB    241        549.5 um
   ``hold_blend_q`` 1116.24, 413.91       sequencer, APB    102        444.3 um
   ================ ===================== ================= ========== ===============

2 Fix
=====

After the first global placement the flow finds the enables of each copy
(clock-gate enables, SRAM read enables and register inputs in its
combinational fan-out), takes their centroid, and moves the copy to the
point of its own region nearest that centroid, two rows clear of the SRAM
keep-outs, the crossing-channel blockage and the bus-stage fences. The copy
is held there while the placement runs again, so that the gates between it
and its enables follow it. The layout changes from global placement on.
The reason is the specification's placement rule that the new check found
broken.

Two further faults showed on the new placement and were fixed in the same
series of commits:

- With the copies moved, the clock tree builder kept to the family of the
  weakest buffer on its own account, and the ``core_clk`` tree came out at
  2.34 to 2.45 ns of latency, against 1.49 to 1.60 ns before. The flow now
  names the tree's cells (buffers and inverters of drive 2 to 16), which
  gave 1.63 to 1.75 ns.
- The ECO stage put back a pre-route decap cell over a delay cell that the
  router's antenna repair had moved, and ``check_placement`` failed. The
  stage now skips rows where an original cell has changed place.

3 Results
=========

.. table:: Hold copies on the final layout of this run

   ================ ===================== ================= ========== ===============
   Copy             Position (um)         Region            Enables    To centroid
   ================ ===================== ================= ========== ===============
   ``hold_fwd_q``   654.96, 1105.65       forward column    22         269.8 um
   ``hold_ltr_q``   1433.04, 1105.65      long-term column  22         243.4 um
   ``hold_lanes_q`` 1054.32, 927.99       centre lanes      241        8.8 um
   ``hold_blend_q`` 1524.24, 398.79       blend and output  102        43.4 um
   ================ ===================== ================= ========== ===============

The centroids of the forward and long-term copies lie in the crossing
channels, which are kept free of cells, so those two copies sit in the
nearest pin channel of their columns. The check passes on the placed and
on the final layout, and fails with "outside its region" when
``tests/faults/move_hold_copy.py`` moves the forward copy onto a long-term
SRAM (sign-off's ``faults`` check plants that fault).

.. table:: Stall path, ``make report-stall`` on the final layout

   ================================ ===================== =====================
   Figure                           Release 1.0           This run
   ================================ ===================== =====================
   setup, slow / fast               +1.398 / +2.941 ns    +0.769 / +2.672 ns
   hold, slow / fast                +0.530 / +0.177 ns    +0.584 / +0.311 ns
   worst transition, slow / fast    1.263 / 0.520 ns      1.478 / 0.618 ns
   ================================ ===================== =====================

The worst stall path at the slow corner now runs from ``hold_fwd_q`` through
20 stages into ``u_fwd_writer.ready_q``. The copy is a drive-1 scan flop and
drives 165 fF from the pin channel (1.08 ns, 1.04 ns slew), so the longer
way from the pin channel costs about 0.6 ns of the slack. It is met with
0.6 ns to spare, and the ECO repairs no path that is met. The ECO stage's
own figures at its end, on extracted parasitics, moved from +0.719 to
+0.430 ns of setup and from +0.124 to +0.122 ns of hold.

A partial sign-off run on this layout (``--only slack, clocks, electrical,
crossings, equiv, routing, drc, lvs, ir, rebuilt``) passed every check but
one item of ``drc``: slack 39 of 39, clocks 16 of 16, electrical 19 of 19,
crossings 7 of 7, equiv 6 of 6, lvs 10 of 10, routing 6 of 6, ir 2 of 2 and
rebuilt 5 of 5. Its ``drc`` ran the kit's extra rules as well, which a
release run of this size leaves out, and all of them passed. The one item is
rule TM2.c, open as in release 1.0. The run took 46 minutes.

4 Setup margin of the ECO
=========================

Sign-off read the worst setup path at +0.210 ns, from ``u_blend.pair_q[2]``
to ``u_blend.b1_current[0]``, the path that also limited release 1.0
(+0.589 ns there). The ECO stage had read it at +0.430 ns on its own
extraction and repaired no setup above 0. The ECO stage now repairs setup up
to 0.5 ns (``ECO_SETUP_MARGIN``). It resized 17 more cells, and sign-off's
``slack`` and ``electrical`` checks on the new layout read as below.

.. table:: Sign-off slack before and after the ECO setup margin

   ============================== =================== ===================
   Figure                         Margin 0            Margin 0.5 ns
   ============================== =================== ===================
   setup or recovery, worst       +0.210 ns           +0.466 ns
   setup, func slow               +0.210 ns           +0.639 ns
   hold, worst of all (func fast) +0.132 ns           +0.132 ns
   ============================== =================== ===================

The worst figure after the change is the recovery of ``core_rst_n`` under its
maximum delay in mode ``shift``, through the reset bypass. The stall path
figures above changed by at most 9 ps. The whole sign-off of
the final layout is run r11.
