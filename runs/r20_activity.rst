.. ----------------------------------------------------------------------------
.. r20_activity.rst  Register activity of release 1.1.1
.. ----------------------------------------------------------------------------

========================================
r20: register activity of release 1.1.1
========================================

1 Run
=====

A clean clone of release 1.1.1 (cf21298) was built with ``make final views``
at 8 threads, and the sign-off command ran the checks ``power``, ``slack``
and ``clocks`` on it. The figures equal those of r17 and r19 (power
104.461 mW, clock power 9.579 mW, setup +0.426 ns, hold +0.068 ns, port
skew 0.205 ns), so the layout is release 1.1.1's. ``make activity`` then
read the run's netlist, its workload activity and its power table. The
whole report is ``r20_activity_baseline.txt``, written by
``scripts/activity_report.py``.

2 Groups
========

The report puts every register in one group: the registers behind the
gates that share an enable net, or, for an ungated register, the registers
of one name. A group's value changes in a cycle where any of its registers
changes. The per-pin densities of the workload bound that fraction from
below by the most active register and from above by the sum over the
group, and a group is a candidate for gating when its clock runs in at
least four times as many cycles as the upper bound and it takes at least
0.1 mW.

.. table:: Largest groups and the candidates (r20)

   ==== =================================================== ===== ===== ===== ===== ==========
   Rank Group                                               Regs  Runs  Least Most  Power (mW)
   ==== =================================================== ===== ===== ===== ===== ==========
   1    long-term reader ports 1 to 3 and run gate          310   1.000 0.999 1.000 3.613
   2    forward reader ports 2, 3 and run gate              270   1.000 0.999 1.000 3.075
   3    long-term lane difference gates                     320   0.730 0.375 0.730 3.015
   5    ``u_xbus_pipe.middle_data``, ungated                128   1.000 0.509 1.000 2.092
   8    current-store line gate                             128   0.730 0.376 0.730 1.409
   26   one fetch-store line gate (16 alike)                64    0.030 0.017 0.030 0.200
   18   ``u_apb_regs.shadow``, ungated, apb_clk             200   1.000 0.000 0.000 0.468
   19   ``u_apb_regs.programmed``, ungated, apb_clk         200   1.000 0.000 0.000 0.466
   ==== =================================================== ===== ===== ===== ===== ==========

Two groups are candidates, both on ``apb_clk``: the shadow settings and the
programmed registers, which the workload never writes and which take
0.935 mW together. Every other group of 0.1 mW or more either has a clock
gate already or holds data that changes in the cycles in which it is
clocked, as far as the bounds tell. The crossing-bus stages change in
every cycle. The fetch-store lines are clocked in 3% of the cycles and still
take 0.2 mW each, from their data pins, which follow the shared write bus
in every cycle.

.. table:: Power rows of the report (r20)

   ====================================== ==========
   Row                                    Power (mW)
   ====================================== ==========
   register groups                        40.955
   shared clock tree (244 cells)          3.313
   SRAMs and their clock buffers          44.001
   physical cells                         0.064
   rest of the logic                      16.129
   total, equal to the power table        104.461
   ====================================== ==========

3 Bad inputs
============

``make activity-faults`` gave the report six bad copies of the run's inputs:
no activity file, a cut activity line, a register without its output's
activity, an instance missing from the power table, an empty power table,
and a power line whose parts do not add up. The report failed on each, with
its own reason.

4 Not measured
==============

The exact fraction of cycles in which a whole group changes needs a
simulation that records each group's value. Only the bounds from the
per-pin densities are reported, and for wide groups the upper bound reaches
the clock's own fraction, so a group with idle cycles can pass unseen.
