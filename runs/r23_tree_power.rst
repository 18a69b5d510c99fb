.. ----------------------------------------------------------------------------
.. r23_tree_power.rst  Tree-stage clock power and the release 1.2 reports
.. ----------------------------------------------------------------------------

=======================================================
r23: tree-stage clock power and the release 1.2 reports
=======================================================

1 Runs
======

r23 ran in the main tree on the layout of release 1.2's candidate, commit
a198801, whose sign-off record is r22. It ran sign-off's slack, clocks,
electrical and power checks again (``--only``, four jobs, 7 minutes) to
give the reports below a run folder, and they gave the figures of r22:
power 102.09 mW, setup slack +0.541 ns and hold slack +0.103 ns. The DRC
check ran on its own (``--only drc``) with sign-off 1.6d to try TM2.c
again. The rest are the project's own reports on that layout and run.

2 Clock power at the tree stage
===============================

``make tree-power`` reads the tree stage's database, applies the
workload's switching activity of a sign-off run to every pin of the same
name (registers, clock gates and ports), lets the clock propagate through
the tree's buffers and inverters, and estimates the wires from placement.
It counts the same cells as ``make count``. The table sets each tree's
estimate beside the routed power of the same cells in its own sign-off run
(r20 for release 1.1.1, r23 for release 1.2).

.. table:: Clock tree power, estimate at the tree stage against routed

   ======================== ======= ========= ========== ========== ======
   Tree                     Cells   Activity  Estimate   Routed     Error
                                    of run    (mW)       (mW)
   ======================== ======= ========= ========== ========== ======
   release 1.1.1            1,827   r20       9.681      9.579      +1.1%
   release 1.2              1,960   r23       8.350      8.178      +2.1%
   release 1.2              1,960   r20       8.567      8.178      +4.8%
   ======================== ======= ========= ========== ========== ======

The error is almost all switching power: the wire capacitance estimated
from placement reads 2 to 3% above the extraction, while the internal power
is within 0.4%. A new tree can only be judged with the activity of an
earlier layout, which is the last row. There 38 gates of the new tree,
the copies among them, are not in the run, and 35 of them take the output
activity of a routed gate on the same enable. Left to the timer's own
model of the gate, the same case read 9.15 mW (+11.8%). No scale factor is
applied.

.. table:: Error by cell class, release 1.2 with its own activity

   ========================= ====== ============= ========== ======
   Class                     Cells  Estimate (mW) Routed     Error
   ========================= ====== ============= ========== ======
   buffers above the gates   136    2.374         2.348      +1.1%
   inverters above the gates 133    1.163         1.111      +4.7%
   clock gates               181    0.629         0.640      -1.7%
   buffers below the gates   75     0.450         0.444      +1.2%
   inverters below the gates 1,435  3.734         3.635      +2.7%
   ========================= ====== ============= ========== ======

``make tree-power-faults`` fed the estimate ten bad inputs (a missing
database, run folder, activity file or Liberty, a cut, short or
out-of-range activity file, a gate output or a register clock pin left out
of the activity, and a cut routed table), and each failed for its own
reason.

3 Stall path, clocks and views
==============================

``make report-stall`` on the final layout, one corner a session:

.. table:: Stall path

   ========================== ========== ========== ===================================
   Figure                     Slow (ns)  Fast (ns)  Pin
   ========================== ========== ========== ===================================
   setup, ready to hold copy  +1.750     +3.177     ``u_hold_ctrl.hold_fwd_q``
   hold, ready to hold copy   +0.491     +0.137     ``u_hold_ctrl.hold_blend_q``
   setup, copies to enables   +1.121     +4.684     ``g_fwd_sram[1]`` ``B_MEN``
   hold, copies to enables    +0.888     +0.317     ``u_blend.tag[12]``
   largest transition         2.091      0.694      ``u_fwd_reader.u_finish_gate``
   ========================== ========== ========== ===================================

Release 1.1.1 read +0.329 ns of setup at the slow corner on the ready port
into the forward hold copy, and +0.283 ns of hold at the fast corner.
Every transition is within Liberty's limit of
its pin.

``make report-clock`` with r23's parasitics: 12 cells from the clock pin to
every register, three of them the root delay; register insertion 1.707 to
1.982 ns at the slow corner; SRAM clock leads over the earliest input
register 0.331 to 0.370 ns at the fast corner and 0.899 to 0.926 ns at the
slow one. The forward SRAMs lead by 0.331 to 0.340 ns, below the 0.36 ns
aimed at, but the 81 hold cells on SRAM inputs are spread over all eight
SRAMs, 51 on the forward and 30 on the long-term ones, whose leads meet
the aim.

``make check-model`` and its faults passed on the views of a198801: the
models lie within 4 ps (setup) and 3 ps (hold) of the flat design at the
slow corner and within 3 and 2 ps at the fast one, in 18 port groups, and
each of the seven planted model faults failed the check. The integration
notes carry these figures.

4 Enable paths and SRAM paths
==============================

``make report-gates`` times the enable of every clock gate in mode ``func``
at the slow corner with a sign-off run's SPEF, and gives apart the worst
path from one of the four hold copies, which is the stall path into that
gate. The same script ran on release 1.1.1's final layout with r20's SPEF
(before) and on release 1.2's with r23's (after).

.. table:: Clock gate enables, slow corner

   ==================================== ====================== ======================
   Figure                               Release 1.1.1 (r20)    Release 1.2 (r23)
   ==================================== ====================== ======================
   clock gates                          143                    181
   worst enable slack                   +0.422 ns              +0.823 ns
                                        (``u_cur_store``       (``u_fwd_writer``
                                        sideband gate)         address gate)
   median enable slack                  +2.234 ns              +2.817 ns
   gates reached from the hold copies   97                     101
   worst stall path into a gate         +0.753 ns              +1.782 ns
                                        (``u_ltr_fetch`` line  (``u_fwd_reader``
                                        gate)                  finish gate)
   ==================================== ====================== ======================

The 38 new gates are the 36 copies of far gates and the two APB gates. The
APB enables are not frozen by the stall. ``make report-gates-faults`` sets a
limit of 10 ns, which no enable meets, and the report failed on it.

``make report-clock`` gives the four SRAM paths of every SRAM, and the
table gives the worst over the eight SRAMs, on each layout with its own
sign-off SPEF (r20 before, r23 after).

.. table:: Worst SRAM paths, setup slack in ns

   ============================ ============== ============== ============== ==============
   Path                         1.1.1 slow     1.2 slow       1.1.1 fast     1.2 fast
   ============================ ============== ============== ============== ==============
   enables into the SRAM        +1.479         +1.120         +4.893         +4.685
   read address                 +3.841         +3.516         +5.699         +5.599
   write data                   +3.909         +3.880         +5.686         +5.664
   read data out of the SRAM    +1.209         +1.724         +4.821         +4.951
   input hold, after the ECO    +0.205         +0.383         +0.056         +0.090
   ============================ ============== ============== ============== ==============

The larger SRAM lead of release 1.2 costs the inputs' setup 0.36 ns and
gives the read data 0.52 ns at the slow corner, where the read data binds.

5 TM2.c
=======

The DRC check of sign-off 1.6d read the global densities below on the
final GDS and failed TM2.c again, with TopMetal2 at 0%. The item stays in
``signoff/pending`` with its 'tool:' reason.

.. code-block:: text

   Metal3     Density % = 35.92%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 37.77%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

6 Not run
=========

The other candidate trees of r21 were not rebuilt, so their estimates are
not in the table. The estimate was not compared cell by cell with the
routed table, only by class and in total.
