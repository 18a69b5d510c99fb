.. ----------------------------------------------------------------------------
.. r32_record.rst  Record run of release 1.4
.. ----------------------------------------------------------------------------

==============================
r32: the record of release 1.4
==============================

1 Repairs in the RTL
====================

Release 1.3.1 had two faults in the RTL, and both are mended in commit
ed7739d. Each has a testbench run that fails on the RTL before that commit
and passes after it. The runs were made with the bench of 3b00dc8 compiled
in the simulator against both RTL versions, at L = 5 and, from a copy of
the package with four lanes, at L = 4. The bench before 3b00dc8 predicted
the hold by the old rule, so the "before" column of the new runs comes
from a build with the new runs added to the old bench.

The first fault froze the pipeline on every beat for a slave that raises
``out_tready`` only after ``out_tvalid``. The skid requested the hold for
any beat that would wait (``will_hold = out_tvalid | push``), so a push into
the empty skid froze the next cycle, and the second entry was never used.
The hold is now requested when ``out_tready`` is low and both entries will
be full after the cycle. Under that rule a hold starts only in the cycle
after a beat fills the skid, so it can never start while the last fetch
line's read waits in R0, and the 16 meetings of the ``stalls`` run that
aimed at such holds were removed with their stimulus. The load-point proof
now proves that case unreachable (``release_unheld``), and the planted
fault ``release_on_sequencer_count`` left the sign-off faults, since it no
longer changes any behaviour.

The second fault held the feeds back at a row end. With no next current
block, the fetch of the row's last block freed one column and kept the
other three until the next row's first block appeared. Each writer now
keeps the column of its latest row-start marker, and the fetch of an odd
block frees all four columns once both feeds have started a row in the
column after its window, or later when they do. A first version that did
not require an odd block was refused by the load-point proof: an even block
whose odd successor had not yet arrived would have freed the columns that
the successor reads.

.. table:: New runs before and after ed7739d

   ======================= ================== ========================== ==========================
   Run                     Figure             Before (L = 5 and L = 4)   After (L = 5 and L = 4)
   ======================= ================== ========================== ==========================
   ``ready_follows_valid`` cycles per block   40.00 (longest 40), FAIL   32.00 (longest 32), PASS
   ``ready_follows_valid`` row of 1920        9760 cycles, 223.5         7840 cycles, 278.2
                                              Msample/s                  Msample/s, equal to
                                                                         the always-ready row
   ``row_end_release``     beats of the new   112 and 112, FAIL          256 and 256, PASS
                           row per feed
   ``row_end_release``     first block of the 194 cycles                 98 cycles
                           row, input to
                           output
   ======================= ================== ========================== ==========================

On the fixed RTL all 15 runs of ``tb/runs.txt`` pass at L = 5 and L = 4.
On the old RTL the 13 older runs pass with the old bench, and with the new
bench the runs that stall the output fail, because the old RTL holds where
the new rule predicts none. The planted faults ``skid_hold_on_push`` and
``settings_load_in_stall`` were caught by the new bench on copies of the
fixed RTL (``stalls``, ``backpressure``, ``mixed``), the first at the skid
count check, at reads during a hold and at the RTL's overflow assertion.

``make prove prove-faults`` passed: the overflow proof by property-directed
reachability, its covers (second entry filled at a low port at step 15, a
push that stalls nothing at step 11), the load-point proof by k-induction,
its covers (steps 281 and 301), and the four faults, broken at steps 2, 20,
120 and 314.

2 Outline
=========

From release 1.2 the core had been derived again from the netlist and held
at 4391 sites, 2.4 um narrower than the outline frozen at RTL freeze. The
core is now held at 349 rows of 4396 sites. The floorplan of the new
netlist reads 29,170 cells of 704,885 um2 with 7,726 flops, a utilization
of 52.99% (53.38% with the spare groups).

3 Run
=====

r32 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the layout built
from ed7739d (the same RTL and flow as 3b00dc8, whose bench it ran, with the
design file of 9422cb6), in the working tree, beside a CI dry run at four
threads. A first start was stopped at its design check, which allows at most
12 bench runs while the list then held 14; the list now chains the two new
runs with ``rows`` and ``clamp``. The run gave SIGNOFF FAIL: 29 checks
passed, DRC was open on TM2.c alone, and the electrical check failed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 40 s
   PASS  crossings    7 of 7 items passed, 88 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  lvs          10 of 10 items passed, 1218 s
   PASS  parasitics   3 of 3 items passed, 1329 s
   FAIL  electrical   17 of 19 items passed, 1330 s
   PASS  corners      12 of 12 items passed, 1330 s
   PASS  slack        39 of 39 items passed, 1330 s
   PASS  macros       7 of 7 items passed, 1463 s
   PASS  exceptions   3 of 3 items passed, 1569 s
   PASS  clocks       16 of 16 items passed, 1569 s
   PASS  constrained  19 of 19 items passed, 1569 s
   PASS  sdc          21 of 21 items passed, 1570 s
   PASS  bench        16 of 16 items passed, 1575 s
   PASS  rtl          7 of 7 items passed, 1626 s
   PASS  routing      6 of 6 items passed, 1707 s
   PASS  coverage     3 of 3 items passed, 2148 s
   PASS  power        4 of 4 items passed, 2207 s
   PASS  gatesim      24 of 24 items passed, 2360 s
   PASS  mutants      2 of 2 items passed, 2425 s
   PASS  ir           2 of 2 items passed, 2574 s
   OPEN  drc          3 of 4 items passed, 2682 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       31 of 31 items passed, 3192 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tnr (not signed off): 29 passed; failed: electrical; open: drc; not applicable: frozen, levels, r
         CORR_SIGNOFF=build/signoff/tnr/timing/$mode/${entry#*:}/sta.tsv \

It wrote 14 figures to ``runs/signoff.csv`` (setup slack +0.599 ns, hold
slack +0.071 ns, 101.99 mW, cell area 816,981 um2, die 2,866,803 um2), which
the release run r33 compares with. Coverage is 99.349% of lines and 98.805%
of branches. The mutants were caught 30 of 30 and 19 of 20 (the check's
bars are 85% and 70%). The survivor is a change of the condition that loads
the long-term writer's row-start register (mutant 96 of the control draw).
Copies of the RTL with that condition inverted, or replaced by the
inverted beat enable, fail ``row_end_release`` in the simulator, so why the
mutant survives was not found. ``row_end_release`` gained two phases in
728a574, in which each feed is held at the row start in turn, and these
fail on copies with the condition inverted in either writer or both. The
function checks on 728a574 (r34, ``--only lock,design,bench,coverage,mutants``)
passed, with the same coverage and mutant 96 still surviving. The
correlation and the count passed after the run, with their fault targets.

4 The failed transitions
========================

Seven pins were over the 1.4 ns limit at the slow corner in both modes, all
on one net:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 7 pins over; worst rebuffer1236/A 1.78 ns
   (at most 1.4), rebuffer1255/A 1.78 ns (at most 1.4)

``net1234`` is driven by ``rebuffer1234``, an ``inv_1`` in a buffer tree that
carries a tie-high cell's output to the ``RESET_B`` pins of registers
without reset. It drives six inverters through 0.28 pF, most of it a route
of about 250 um. The flow's timing takes the nets of tie cells as logic
constants and reports no transition on them, so neither ``repair_design``
nor the ECO's drive step saw the net, while sign-off and OpenROAD's timing
of the same final DEF reported it (1.79 ns at ``rebuffer1236/A``). A first
try, sizing on the violations that the ECO's own report showed, found no
driver for that reason. The ECO now walks every tree that a tie cell drives
and gives each buffer and inverter the drive that the extracted load of its
net needs, at 0.15 pF per unit of drive (commit 2b8cc27). On this layout 9
of the 1,488 cells took a larger drive, ``rebuffer1234`` an ``inv_2``, and
OpenROAD's max-slew report of the new final DEF lists no pin (seven before).
The release run r33 is the sign-off of that layout.

5 Not run
=========

The release bars (``--release``) were not applied in r32. The EM, clock tree
and spare reports were made on r33 instead.
