.. ----------------------------------------------------------------------------
.. r05_first_signoff.rst  First whole sign-off run
.. ----------------------------------------------------------------------------

=============================
r05: first whole sign-off run
=============================

1 Runs
======

The first whole run of the sign-off command, on an earlier layout, failed
in ``structure`` and ``crossings`` and could not run any timing check:

.. code-block:: text

   structure  constant_output | 3 constant outputs not listed: apb_prdata[15], apb_prdata[23], apb_prdata[31]
   structure  unread_input    | 8 unread inputs not listed: apb_paddr[0], apb_paddr[1], apb_pwdata[14], ...
   crossings  unlisted/func   | 416 crossings with no [[crossing]] entry: u_apb_regs.shadow[199] (apb_clk)
                                to u_settings_sync.scale_k_q[7] (core_clk)
   slack      run             | [ERROR STA-1670] .../parasitics/slow_1p08V_125C.spef line 25202, syntax error

The APB bits are unread and constant by the register map, so they were
listed with that reason. The k register that the blend loads one cycle ahead
of the tables reads the shadow under the same synchronized request as the
active set, so it joined the qualified crossing. The SPEF error came from
the flow's names for the SRAM clock buffers' nets, which held escaped
characters, and the flow now names them plainly.

The second whole run, on the layout of r04 (RTL 14334e2, flow 0794a9c),
passed every check but ``record``, which needs a row in runs/signoff.csv:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed      (density not checked)
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for tnr: run once with --record, and commit it

.. table:: Main figures of the second run

   ============================== ==============
   Figure                         Value
   ============================== ==============
   setup slack, worst             +0.278 ns (shift, slow)
   setup slack, func slow         +0.292 ns
   hold slack, worst              +0.068 ns (func, fast)
   clock skew                     0.260 ns
   power, workload                105.6 mW
   static IR drop                 0.14% (1.6 mV)
   router and DRC violations      0
   utilization, placed            56.8%
   ============================== ==============

2 Not checked
=============

DRC density was not checked, and the SRAMs are black boxes to DRC and LVS.
The IR drop is fed at the TopMetal1 pins with ideal supplies, so the chip's
own drop down to those pins is not in it.
