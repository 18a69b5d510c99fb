.. ----------------------------------------------------------------------------
.. r26_record.rst  Record run of release 1.3
.. ----------------------------------------------------------------------------

====================================
r26: the record of release 1.3
====================================

1 Run
=====

r26 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the layout of
5754df8 (views of 27d3ec3), in 57 minutes with the correlation and count
after it. It gave SIGNOFF OPEN: 30 checks passed and DRC is open on TM2.c
alone, the pending item. It wrote 14 figures to ``runs/signoff.csv``. ``make correlate``, ``make count`` and both fault
targets passed after it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  electrical   19 of 19 items passed, 250 s
   PASS  slack        39 of 39 items passed, 256 s
   PASS  rtl          7 of 7 items passed, 1159 s
   PASS  coverage     3 of 3 items passed, 1162 s
   PASS  clocks       16 of 16 items passed, 1208 s
   PASS  gatesim      24 of 24 items passed, 1535 s
   PASS  mutants      2 of 2 items passed, 1620 s
   PASS  ir           2 of 2 items passed, 1773 s
   OPEN  drc          3 of 4 items passed, 2473 s
   PASS  faults       24 of 24 items passed, 911 s
   SIGNOFF OPEN tnr (not signed off): 30 passed; open: drc; not applicable: frozen, levels, record

Coverage is 98.653% of lines and 97.49% of branches (release 1.2: 98.651%
and 97.468%), and the mutants were caught 30 of 30 and 20 of 20.

2 Reports on the run
====================

The reports below ran on r26's sign-off folder and the final layout.
``runs/r26_em.txt`` is the output of ``make em`` and ``runs/r26_spares.txt``
that of ``make spares``, both copied unchanged.

.. table:: Figures of the reports on r26

   ========================================== ==================================
   Figure                                     r26
   ========================================== ==================================
   supply EM, worst ratio (Metal1 cell pins)  0.269
   supply EM, SRAM connections (Via4)         0.033
   clock net EM stand-in, worst               0.102
   active net EM stand-in, worst              0.043
   current ratio, fast to typical             1.132 (86.13 / 76.10 mA)
   spare groups, cells, flops                 34, 748, 68
   spare area, share of standard cells        10,919 um2, 1.34%
   largest distance to a group, registers     260.9 um outside the fences,
                                              368.8 um in ``xbus_entry``
   largest distance to a group, logic         365.9 um outside the fences
   nearest free leaf to a group               9.5 to 273.3 um
   revision pairs, value                      8 of 8, 0x01
   stall path setup, slow / fast              +1.142 / +3.148 ns
   stall path hold, slow / fast               +0.519 / +0.182 ns
   stall path worst transition, slow / fast   1.041 / 0.488 ns
   largest data transition, slow              1.377 ns (a reset pin)
   SRAM clock lead, fast / slow               0.339 to 0.388 / 0.920 to 0.968 ns
   ========================================== ==================================

``runs/r26_paths.txt`` gives the worst setup and hold path and the worst
transition and capacitance of each mode and corner, written by
``scripts/path_excerpts.py`` from r26's timing reports. The stall path figures are ``make report-stall`` on the final DEF and the
SRAM leads ``make report-clock``. The largest distance from a logic cell is
that of a repair buffer of the crossing bus inside the channel's blockage,
and from a register that of a crossing-bus entry register inside its fence,
where no group may stand. Outside the fences the farthest register is a
current-store bank register at the south edge.

3 Not run
=========

The release run from a clean checkout is r27. The EM stand-in for signal
nets checks DC average current alone: RMS and peak limits are not checked,
since the kit gives none.
