.. ----------------------------------------------------------------------------
.. r37_scan_tie.rst  The check of the RTL's scan_out tie and its fault
.. ----------------------------------------------------------------------------

==============================================
r37: the check of the RTL's ``scan_out`` tie
==============================================

1 The fault
===========

The RTL ties ``scan_out`` to 0, since the chains are stitched after
placement (interface specification, sections 1 and 7). With that one line
removed from ``rtl/tnr.sv``, commit 2e4e081 passed every test in CI: no
run read ``scan_out``. In the four-state simulator such an RTL drives X on
all nine bits from the start; in the netlists the stitched chains drive the
port in either case. The testbench files are held by sign-off's lock
check, and sign-off's bench runs also serve its gate-level runs, where the
final netlist's chains drive ``scan_out`` from their last flops, so the
check is a bench of its own on the RTL.

2 The check
===========

``make tie-sim`` (commit 4cb3cdc, ``tests/scan/scan_tie_tb.sv``) runs the
RTL with the cell and SRAM models in the four-state simulator: 24
``core_clk`` cycles with both resets low, 48 in operation, 48 in shift
(``test_mode`` and ``scan_en`` high), 24 in capture in test mode with both
resets pulsed low for two cycles, and 48 in operation again, with a random
``scan_in`` in every cycle. Before every rising edge of either clock it
fails unless all nine bits of ``scan_out`` are 0, and it passes only with
no error and more checks than core cycles. ``make tie-sim-faults`` applies
the patch ``tests/faults/scan_out_undriven.patch`` to a copy of
``rtl/tnr.sv`` and must see the run fail on the check. Both are in
``make ci``.

3 Runs
======

r37 is the runs below, on commit 6ba18fb.

.. table:: r37

   ======================================== ===================================================
   Run                                      Result
   ======================================== ===================================================
   ``make tie-sim``, RTL                    ``SCAN TIE PASS checks=263``
   ``make tie-sim-faults``                  fails on the RTL without the tie: ``scan_out
                                            xxxxxxxxx before a core_clk edge (both resets)``
                                            at 7.542 ns, 263 of 263 checks
   ``make tie-sim``, RTL with bit 8 tied    263 of 263 checks fail (``scan_out 100000000``);
   high instead (copy in the build folder)  run by hand, not kept as a fault
   sign-off ``--only faults``, 8 threads,   ``PASS faults 32 of 32 items passed, 3317 s``;
   clean clone with ``make final``          ``scan_out_undriven`` fails ``make tie-sim`` with
                                            the ten first errors printed
   CI dry run, 4 threads, clean clone       passed in 61 minutes (``make ci`` with
                                            ``tie-sim`` and ``tie-sim-faults``)
   ======================================== ===================================================

In the CI dry run sign-off's function checks passed (lock 2 of 2, design
14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with 100% of all
and of control mutants caught), and so did its compare of the committed
views (rebuilt 5 of 5).

4 Not run
=========

The RTL, bench and layout are unchanged, so no layout check other than the
faults' ``hold_copy_moved`` and CI's layout part was run again. The check
runs on the RTL alone, not on the synthesized or final netlists.
