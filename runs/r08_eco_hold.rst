.. ----------------------------------------------------------------------------
.. r08_eco_hold.rst  Fast-corner hold, its cause and the ECO stage
.. ----------------------------------------------------------------------------

=========================================
r08: fast-corner hold and the ECO stage
=========================================

1 Finding
=========

Runs r05 to r07 passed with a fast-corner hold slack of +0.068 ns, short of
the 0.1 ns that hold repair aims for. The worst endpoints were SRAM data
inputs (``A_DIN``) of the window writers, followed by register-to-register
paths in the current store and the window readers. At the fast corner the
SRAM asks for 0.34 to 0.37 ns of hold, and its clock leads the writer
registers by only 0.13 to 0.15 ns there (0.5 ns at the slow corner), so
every such input relies on delay cells.

Repair ran on global routes and reached 0.100 ns there. The same layout read
differently once routed. The figures below are fast-corner hold slacks of
the layout of r07, each from a session of its own.

.. table:: Fast-corner hold of one layout under different wire models

   ============================================ ========= ================= =================
   Wires                                        Worst     ``ltr_sram[0]``   ``ltr_writer``
                                                          ``A_DIN[15]``     ``data[24]``
   ============================================ ========= ================= =================
   global routes of the stage, layer values     +0.096    n/a               n/a
   global routes made again, layer values       +0.052    +0.09             +0.05
   global routes made again, extraction rules   +0.071    +0.09             +0.10
   detailed routes, extracted                   +0.079    +0.12             +0.10
   sign-off                                     +0.068    n/a               n/a
   ============================================ ========= ================= =================

The estimates of the global-route stage went by the per-layer values of the
platform alone, so hold on one endpoint moved by up to 40 ps between the
estimate and extraction, and by as much between two global routes of the
same placement. With estimates that follow the extraction rules the same
endpoints read within 30 ps of extraction. Sign-off's own extraction then
reads 12 ps below the flow's on the worst endpoint.

2 Fix
=====

- From the clock tree on, wire estimates follow the extraction rules
  (``load_stage`` in the flow's common script), so that repair on placed and
  globally routed wires sees what extraction will give.
- A new ECO stage (``make eco``, ``flow/eco.tcl``) reads the routed stage's
  SPEF, written in a session of its own because extraction drops the
  router's patches. It repairs slew, capacitance, setup and hold, with a hold
  target of 0.12 ns that covers the 12 ps between the flow's extraction and
  sign-off's. Only new and resized cells are legalised, the nets whose pins
  changed lose their wires and are routed again, and the stage fails on any
  router marker or antenna violation. The final stage writes its files from
  the ECO's database.

3 Result
========

The flow of 53e44b2 was built from synthesis at six threads, then checked
with ``signoff run --only slack,electrical,routing,antenna``. The ECO stage
had this to do:

.. code-block:: text

   [INFO RSZ-0046] Found 607 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |   0.078 |   0.000 | g_fwd_sram\[1\].u_sram.u_macro/A_DIN[9]
   final |     140 |    1806 |            0 |    +0.9% |   0.126 |   0.000 | u_xbus_pipe.out_data\[23\]$_DFF_P_/SCD
   ECO: 1806 cells added, 126 resized, 0 removed, 3832 nets routed again
   [INFO ANT-9401] Inserted 0 jumpers over 0 nets, which are routed again, and 1 diodes.
   [INFO DRT-0199]   Number of violations = 0.

The stage figures (``make eco-report``) are from one corner a session on
extracted wires. Sign-off's figures are its worst over the mode.

.. table:: Before and after the ECO stage

   ================================= ============== ============== =========
   Figure                            Routed stage   ECO stage      Sign-off
   ================================= ============== ============== =========
   setup, func, slow                 +0.770 ns      +0.768 ns      +0.589 ns
   setup, shift, slow                +0.722 ns      +0.722 ns      +0.601 ns
   hold, func, fast                  +0.072 ns      +0.109 ns      +0.112 ns
   hold, shift, fast                 +0.072 ns      +0.109 ns      +0.133 ns
   hold, func, slow                  +0.175 ns      +0.298 ns      +0.367 ns
   transition and capacitance        no violation   no violation   no item over
   cells without fill                40,817         42,607         n/a
   hold cells                        984            2,793          n/a
   router markers, antennas          0, 0           0, 0           0, 0
   ================================= ============== ============== =========

Setup improved from +0.278 ns (r07) to +0.589 ns, because repair on the
estimates that follow extraction works against a more pessimistic reading of
long wires.

4 Not checked
=============

Only the four checks above ran on this layout. The layout has no metal fill
yet, so its DRC, LVS, IR and power were left to the next whole run. The ECO
stage's 1,806 hold cells are many for 607 endpoints, and whether a lower
target with a per-group margin would serve as well was not tried.
