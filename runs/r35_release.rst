.. ----------------------------------------------------------------------------
.. r35_release.rst  Release 1.4 built again on a new machine, and the bench
..                  change that catches mutant 96
.. ----------------------------------------------------------------------------

=====================================================================
r35 and r36: release 1.4 built again, and the bench that catches 96
=====================================================================

1 r35: the release run repeated
===============================

r35 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean clone
of cff2382 (release 1.4's sources and layout flow, with the release
documents) with an empty HOME and an empty build folder, on a machine that
replaced the one of r33. It built the layout from synthesis on, the views
and the whole sign-off, then the correlation and the count on its results.
A CI dry run at four threads (``bash .ci/run`` on a clean clone of the same
commit) ran beside it and passed in 80 minutes. r35 ended 120 minutes after
its start, and gave the verdict of r33:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        39 of 39 items passed, 346 s
   PASS  lvs          10 of 10 items passed, 1962 s
   PASS  bench        16 of 16 items passed, 2287 s
   FAIL  drc          3 of 4 items passed, 2512 s
   PASS  mutants      2 of 2 items passed, 2866 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       31 of 31 items passed, 3660 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tnr (not signed off): 31 passed; failed: drc; not applicable: frozen, levels

The other 22 checks passed as in r33. The rebuilt views equal the committed
ones, so the layout rebuilds on the new machine. Its figures equal r33's:
setup slack +0.599 ns (func) and +0.642 ns (shift) at the slow corner,
hold slack +0.071 ns at the fast corner, 102.00 mW, 817,001 um2 of cells
and 42,349 placed cells, die 2148.48 x 1334.34 um. ``make count`` on it
gives 275 hold cells (18 on SRAM inputs), an insertion spread of 0.343 ns
over the ``core_clk`` registers and a port-register skew of 0.149 ns at the
slow corner. The correlation and the count passed, with their fault
targets.

TM2.c was tried again in r35: the deck's rule still reads TopMetal2's
global density as 0% against 25% over the block alone, and the item stays
in ``signoff/pending`` with its 'tool:' reason. Coverage is 99.349% of
lines and 98.805% of branches; the mutants were caught 30 of 30 and 19 of
20, with mutant 96 the survivor, as in r33.

2 Why mutant 96 survived
========================

Mutant 96 of the control draw inverts the beat select of the long-term
writer's ``row_seen_q`` in sign-off's netlist of the RTL. The flag then
takes the value of the beat branch in cycles without a beat and holds on
beats: it is set by a marker that waits at line 0, and is almost never
dropped, while the recorded marker column stays right. The flag is read
only together with that column, which must equal the end of an odd block's
window, and the forward feed's own flag and column must match too. Inside
the 5-bit column count a stale column of the long-term feed equals the next
row's start only on rows of 32 feed columns (464, 976, 1488 or 2000
samples), and only while the long-term feed has not yet sent its marker
and the forward feed has. The testbench's late-feed phases ran on rows of
128 and required only that the early feed run past the first column, so a
release on the forward feed's marker alone passed. A copy of the RTL with
the condition of the ``if`` inverted, as earlier tried by hand, is not this
mutant: it keeps the flag at 0 and was caught.

Commit 7704a4c runs the late-feed phases on rows of 128 and of 464, and
fails unless the early feed stops at 112 beats (columns 0 and 1 and lines 0
to 15 of column 2) with ``tready`` low until the late feed's marker. The
run was seen to fail on a copy of the RTL in which the long-term writer has
the mutated flag logic (``forward feed took 256 beats of row 11 and 0 more,
with tready high in 0 cycles, while the long-term feed was held at its
marker after a late long-term marker, rows of 464: expected 112 beats and
tready low``), and to pass on the RTL.

3 r36: the function checks of 7704a4c
=====================================

r36 is ``signoff run signoff/tnr.toml -j 4 --only
lock,design,bench,mutants,coverage`` on a clean clone of 7704a4c, with the
faults check run alone after it (``--only faults``, 8 threads). The first
faults run, on the clone without a layout, caught the 30 faults of the RTL
and bench and ended in an error on ``hold_copy_moved``, whose command
checks the routed netlist and found none. After ``make final`` in the
clone, the faults check was run again and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 2080 s
   PASS  coverage     3 of 3 items passed, 2081 s
   PASS  mutants      2 of 2 items passed, 2154 s
   PASS  faults       31 of 31 items passed, 3816 s

Coverage is 99.349% of lines and 98.805% of branches, as before. The
mutants were caught 30 of 30 and 20 of 20: mutant 96 is caught by
``row_end_release,clamp`` at seed 3. The RTL and the layout are those of
release 1.4, so no layout check other than the faults was run again for
this commit. A CI dry run at four threads on a clean clone of 7704a4c
passed in 87 minutes beside the faults runs.

4 Not run
=========

No record run was made on the final layout: r35 compared it with the
record that r32 wrote before the tie-tree sizing, as r33 did. ``make em``,
``make spares`` and ``make report-clock`` were not repeated in r35's clone.
