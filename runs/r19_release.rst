.. ----------------------------------------------------------------------------
.. r19_release.rst  Release 1.1.1: testbench runs r18 and release run r19
.. ----------------------------------------------------------------------------

===========================================
r18 and r19: release 1.1.1 of the tnr block
===========================================

1 Runs
======

Release 1.1.1 changes the testbench, its SRAM model, the planted faults and
the documents, and keeps the RTL and the layout of release 1.1.

r18 ran the coverage, mutants, gatesim, macros and faults checks of the
sign-off command (``--only``, 10 jobs) in the main tree on the testbench of
7e807ed and the layout of release 1.1. All five passed: coverage 98.7% of
lines and 97.5% of branches, mutants 30 of 30 and 20 of 20 (one more drawn
mutant was proved equivalent and replaced), gatesim 24 of 24 runs on the
synthesized and final netlists, the macro model's pins against its LEF and
Liberty 7 of 7, and the planted faults 24 of 24, in 798 seconds for the
faults alone.

r19 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone
of cf21298, in 44 minutes, while a CI run used four more threads. It rebuilt
the whole flow and the views, and gave 30 checks passed, rebuilt 5 of 5
(the views equal the committed ones, so the layout is that of release 1.1),
record 16 of 16 against ``runs/signoff.csv``, planted faults 24 of 24,
coverage 98.7% and 97.5%, mutants 100% and 100%, gatesim 24 of 24, and the
DRC check failed on TM2.c alone, which stays open with its 'tool:' reason.
A release allows no open item, so the verdict is SIGNOFF FAIL with that one
item, as for releases 1.1 and 1.0.1. The lock check was not applicable in
the clone. ``make correlate``, ``make count`` and both fault targets passed
after the sign-off run. A CI run (``THREADS=4 bash .ci/run``) on another
clean clone of cf21298 passed in 35 minutes 40 seconds, beside r19.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  bench        16 of 16 items passed, 857 s
   PASS  coverage     3 of 3 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 1619 s
   PASS  gatesim      24 of 24 items passed, 1632 s
   FAIL  drc          3 of 4 items passed, 1678 s
   PASS  faults       24 of 24 items passed, 821 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tnr (not signed off): 30 passed; failed: drc; not applicable: lock, frozen, levels

2 Testbench
===========

Every window read is checked at the SRAM. The model of the SRAM macro
(``tb/sram_2p_256x32_model.sv``) takes the kit's behavioural core and
reports each access to ``tb/sram_access_pkg.sv``. The testbench follows
the slot cycle and the hold from the ports, classifies each performed read
by block, scoring offset or fetch line, checks that its word lies in the
block's four window columns, and compares the data of each enabled SRAM
with the reference model. The counts below are those of the ``stalls``
run in r19; every run prints its own.

.. table:: Aimed holds of the stalls run, fetch line 7 in R0

   ============ ============================== ====================================
   Reference    Odd block, winner in group      Row end, winner in window column
                0 / 1 / 2 / 3                   0 / 1 / 2 / 3
   ============ ============================== ====================================
   forward      10 / 7 / 9 / 2                  1 / 1 / 1 / 1
   long-term    6 / 9 / 10 / 3                  1 / 1 / 1 / 1
   ============ ============================== ====================================

A hold is counted only when the read of fetch line 7 was performed after
a held gap that started while it waited in R0, both feeds stayed valid, the
release of that block frees a column that the read touches, and the hold
lasted long enough for the writer to reach the read's word if the column
were free. With the column released on the sequencer count (fault
``release_on_sequencer_count``) the run fails at the first such hold:

.. code-block:: text

   ERROR 92666.030 ns: forward window read of block row 11 index 1, fetch line 7:
   SRAM 1 word 189 (ring column 153 line 13) gave 88865ad0, the model holds 57b08f77

3 Planted faults
================

The faults check plants each fault in a copy of the project and names the
first run that failed. Each meeting's fault is given with its meeting in
the specification, section 13.2. The table lists the run that the faults
check of r19 named and its first error, cut to its start.

.. table:: Faults of r19, first failing run and first error

   ================================ ======================== ===============================================================================
   Fault                            Run                      First error
   ================================ ======================== ===============================================================================
   ``read_outside_window``          ``+test=workload``       forward window read of block row 0 index 3, fetch line 0: SRAM 0 word 19 li ...
   ``write_in_transfer_to_shadow``  ``+test=registers``      block row 0 index 0 (tag 0) differs from the model with settings 'registers ...
   ``load_at_any_pair``             ``+test=registers``      block row 6 index 0 (tag 6) differs from the model with settings 'registers ...
   ``commit_lost_before_reload``    ``+test=resets +seed=5`` block row 44 index 0 (tag 12) differs from the model with settings 'resets ...
   ``skid_hold_on_push``            ``+test=stalls +seed=1`` forward window read of SRAM 0 word 133 during a hold
   ``refused_commit_copies``        ``+test=registers``      block row 0 index 0 (tag 0) differs from the model with settings 'registers ...
   ``commit_request_late``          ``+test=stalls +seed=1`` block row 0 index 0 (tag 0) differs from the model with settings 'stalls A'
   ``settings_load_in_stall``       ``+test=stalls +seed=1`` block row 7 index 15 (tag 7) differs from the model with settings 'stalls A'
   ``k_from_late_request``          ``+test=registers``      block row 35 index 0 (tag 3) differs from the model with settings 'register ...
   ``ctrl_zero_commits``            ``+test=registers``      STATUS after CTRL write of 0: 00000001
   ``cut_transfer_performed``       ``+test=registers``      write dropped by an APB reset in its access phase: read 014 gave 171b1c19 p ...
   ``shadow_reset_by_apb``          ``+test=registers``      block row 39 index 0 (tag 7) differs from the model with settings 'register ...
   ``skid_valid_in_reset``          ``+test=resets +seed=5`` ready or valid not low during core reset: cur 0 fwd 0 ltr 0 out_tvalid 1
   ``blocks_before_reload``         ``+test=resets +seed=5`` block row 31 index 0 (tag 15) differs from the model with settings 'resets ...
   ``read_set_up_in_reset_empty``   ``+test=registers``      read set up at APB cycle -3 from the reset pin rising: read 000 gave 000000 ...
   ``framing_lost_on_apb_reset``    ``+test=registers``      STATUS read at APB edge 6 after an APB reset: 00000000, expected 0000000e
   ``hold_copy_moved``              ``make check-stall``     exit 2, 'outside its region'
   ``resync_tags_ignored``          ``+test=registers``      forward window read of block row 42 index 0, offset -1 line 0: SRAM 0 word ...
   ``empty_shadow_reloaded``        ``+test=workload``       block row 0 index 0 (tag 0) differs from the model with settings 'defaults'
   ``xbus_valid_reset``             ``+test=workload``       crossing bus: out valid 0 be 0fe9 data cfc0011433be3a458c9c14936a2ae7fe, ex ...
   ``feed_beat_into_full_ring``     ``+test=workload``       long-term window read of block row 0 index 93, fetch line 0: SRAM 3 word 18 ...
   ``crossing_bus_held_in_stall``   ``+test=stalls +seed=1`` crossing bus: out valid 0 be 4450 data 6e715679d374d0e6fdbf308e646ebe12, ex ...
   ``current_beat_into_full_store`` ``+test=workload``       forward window read of block row 0 index 0, offset -1 line 0: SRAM 0 word 5 ...
   ``release_on_sequencer_count``   ``+test=stalls +seed=1`` forward window read of block row 11 index 1, fetch line 7: SRAM 1 word 189 ...
   ================================ ======================== ===============================================================================

4 Proofs and phases
===================

``make prove`` and ``make prove-faults`` took 2 minutes 30 seconds together
on the main tree at 386beaf, and passed again in the CI run of cf21298. The skid property closed by property-directed reachability
in under a second, and the load-point property by k-induction at depth 2
with 42 invariants, each proved in the same run. The cover tasks reached a
stalled beat at step 11 and a frame's first pair in B2 at step 281. The
patched copies failed with a trace: a beat completed on two pairs and the
hold only on a push broke the spare-entry property at steps 11 and 15, and
a row's first block started without its columns broke the load-point
property at step 120.

.. code-block:: text

   prove: skid_spare prove passed in 0 s
   summary: engine_0 (abc pdr) returned PASS
   prove: stall_load prove passed in 1 s
   summary: successful proof by k-induction.
   prove-faults: skid_spare failed with skid_double_push, spare_idle broken at step 11 (1 s)
   prove-faults: skid_spare failed with skid_hold_on_push, spare_idle broken at step 15 (2 s)
   prove-faults: stall_load failed with row_start_early, stall_at_b2 broken at step 120 (50 s)

``make bench-phases`` ran both ``resets`` seeds with ``apb_clk`` started at
0.08 and 0.71 of its period, on the main tree at 7e807ed and in the CI run
of cf21298. All four runs passed and reached each aimed meeting. On the
main tree the crossing-bus count in a core reset was 108 to 120 checks. On
a copy of cf21298 with ``commit_lost_before_reload`` applied, all four runs
failed.

5 Unchecked and open
====================

The testbench times were taken on a loaded machine. The twelve runs took
9.8 s of Verilator time together in r19, the longest 2.4 s, against 6.9 s
for the testbench of release 1.1 in r16. The open items of the testbench
are listed in the README, section 4. The layout checks were run again in
r19 on the same layout and gave the figures of r17.
