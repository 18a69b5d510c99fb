.. ----------------------------------------------------------------------------
.. index.rst  Run table of the tnr block
.. ----------------------------------------------------------------------------

========
tnr runs
========

1 Run table
===========

Each run below is named by its record in this folder. Slack is setup slack in
mode ``func`` at the slow corner with 5% OCV and the locked uncertainty, and
hold is at the slow corner unless stated. Clocks are ideal before the clock
tree. Cells count standard cells and SRAMs.

.. table:: Runs

   ====== ======================================= =============== ======== ======== ======== ========== ====== =========== ========
   Run    RTL                                     Stage reached   WNS (ns) TNS (ns) Hold     Overflow   DRC    Area (um2)  Cells
   ====== ======================================= =============== ======== ======== ======== ========== ====== =========== ========
   r01    before 7456a25, draft blend, L = 4/5/6  synthesis       n/a      n/a      n/a      n/a        n/a    n/a         25,359 / 28,885 / 30,090
   r02    7456a25 (L = 4/5/6 trials)              synthesis       n/a      n/a      n/a      n/a        n/a    n/a         27,942 / 30,264 / 32,470
   r03    before 7456a25, draft blend, L = 5      detailed place  +0.881   0        -0.61    283 tracks n/a    1,335,521   28,444
   r04    14334e2, flow of 0794a9c                detailed route  +0.175   0        +0.081   none       0      812,189     41,535
   r05    14334e2, flow of 0794a9c                sign-off run    +0.278   0        +0.068   none       0      812,145     41,529
   r06    14334e2, flow of 0794a9c                sign-off PASS   +0.278   0        +0.068   none       0      812,145     41,529
   r07    14334e2, flow of 349970a                sign-off PASS   +0.278   0        +0.068   none       0      812,145     41,529
   r08    14334e2, flow of 53e44b2                ECO, 4 checks   +0.589   0        +0.112   none       0      n/a         42,607
   r09    14334e2, release 1.0 at 5fec115         release run     +0.589   0        +0.112   none       1 open 818,550     42,605
   r10    14334e2, flow of 742669a                10 checks       +0.210   0        +0.132   none       1 open n/a         n/a
   r11    14334e2, flow of d054d4a                sign-off OPEN   +0.466   0        +0.132   none       1 open 823,825     43,145
   r12    14334e2, release 1.0.1 at a7fcc5b       release run     +0.466   0        +0.132   none       1 open 823,825     43,145
   r13    14334e2, flow of 5d32f5e (1.0.1)        5 checks        +0.466   0        +0.132   none       n/a    823,825     43,145
   r14    14334e2, flows of ecab40e to 4de31be    3 to 4 checks   +0.562   0        +0.060   none       n/a    802,486     41,204
   r15    14334e2, flow of 2b8bbae                4 checks        +0.426   0        +0.068   none       n/a    802,186     41,181
   r16    14334e2, flow of be87003                sign-off OPEN   +0.426   0        +0.068   none       1 open 802,186     41,181
   r17    14334e2, release 1.1 at 198446d         release run     +0.426   0        +0.068   none       1 open 802,186     41,181
   r18    14334e2, testbench of 7e807ed           5 checks        n/a      n/a      n/a      n/a        n/a    n/a         n/a
   r19    14334e2, release 1.1.1 at cf21298       release run     +0.426   0        +0.068   none       1 open 802,186     41,181
   r20    14334e2, release 1.1.1 at cf21298       4 checks        +0.426   0        +0.068   none       n/a    802,186     41,181
   r21    69a4201, flows to 2e58f0e               4 checks        +0.541   0        +0.103   none       n/a    799,269     40,946
   r22    69a4201, candidate 1.2 at a198801       sign-off OPEN   +0.541   0        +0.103   none       1 open 799,269     40,946
   r23    69a4201, candidate 1.2 at a198801       5 checks        +0.541   0        +0.103   none       1 open 799,269     40,946
   r24    69a4201, release 1.2 at bbed9f9         release run     +0.541   0        +0.103   none       1 open 799,269     40,946
   r25    5150b9e, flows to 5754df8               4 to 5 checks   +0.692   0        +0.092   none       n/a    813,067     42,332
   r26    5150b9e, candidate 1.3 at 5754df8       sign-off OPEN   +0.692   0        +0.092   none       1 open 813,067     42,332
   r27    5150b9e, release 1.3 at 9d44811         release run     +0.692   0        +0.092   none       1 open 813,067     42,332
   r28    a3235d7 patch, change at 6e303f8        record 9 checks +0.692   0        +0.074   none       n/a    813,067     42,332
   r29    a3235d7 patch, 1.3.1 at 5f3a9d9         release run     +0.692   0        +0.074   none       1 open 813,067     42,332
   r30    5150b9e, release 1.3 again at a234361   release run     +0.692   0        +0.092   none       1 open 813,067     42,332
   r31    a3235d7 patch, 1.3.1 at 0886a6a         release run     +0.692   0        +0.074   none       1 open 813,067     42,332
   r32    ed7739d, candidate 1.4                  sign-off FAIL   +0.599   0        +0.071   none       1 open 816,981     42,349
   r33    2b8cc27, release 1.4 at 34738fa         release run     +0.599   0        +0.071   none       1 open 817,001     42,349
   r34    ed7739d, testbench of 728a574           5 checks        n/a      n/a      n/a      n/a        n/a    n/a         n/a
   r35    2b8cc27, release 1.4 again at cff2382   release run     +0.599   0        +0.071   none       1 open 817,001     42,349
   r36    ed7739d, testbench of 7704a4c           6 checks        n/a      n/a      n/a      n/a        n/a    n/a         n/a
   r37    ed7739d, scan tie check of 6ba18fb      faults, CI      n/a      n/a      n/a      n/a        n/a    n/a         n/a
   ====== ======================================= =============== ======== ======== ======== ========== ====== =========== ========

In r04 the hold figure is at the fast corner, and the overflow column counts
edges beyond the real tracks (729 gcell edges ran 1,178 tracks over the
reduced capacity of the global router). In r05 the slack figures are the
sign-off command's worst over both modes and all three corners, and area and
cells are its placed figures without fill.

From r08 on, hold is the sign-off command's worst, at the fast corner, and
the cells of r08 are the flow's count without fill. In r10 the slack
figures come from sign-off's slack check, run with nine other checks.

Records: ``r01_first_synthesis.rst`` (r01 and r02), ``r03_first_placement.rst``,
``r04_first_route.rst``, ``r05_first_signoff.rst``, ``r06_signoff_pass.rst``,
``r08_eco_hold.rst``, ``r09_release.rst``, ``r10_hold_copies.rst`` and
``r12_release.rst`` (r11 and r12), ``r13_baseline.rst``,
``r14_correlation.rst`` (its seven steps), ``r15_clock_tree.rst`` and
``r17_release.rst`` (r16 and r17), ``r19_release.rst`` (r18 and r19),
``r20_activity.rst``, ``r22_record.rst`` (r21 and r22),
``r23_tree_power.rst``, ``r24_release.rst``, ``r25_spares.rst`` and
``r26_record.rst`` (with ``r26_em.txt``, ``r26_spares.txt`` and
``r26_paths.txt``), ``r27_release.rst``, ``r28_change.rst`` and
``r29_release.rst``, ``r30_release13.rst``, ``r31_release.rst``,
``r32_record.rst`` and ``r33_release.rst`` (with r34), and
``r35_release.rst`` (r35 and r36), and ``r37_scan_tie.rst``. In r29 the slack figures are
r28's on the same layout,
since r29 had not finished when it was recorded. r30 repeated release
1.3's release run on a later commit that keeps release 1.3's sources.
The figures of name ``tnr`` in ``signoff.csv`` were written by the sign-off
command's ``--record`` in r32, on the layout before the tie-tree sizing of
2b8cc27, and compared in r33 and r35. For release 1.3 they came from r26, on the
layout of 5754df8, and were compared in r27. For release 1.2 they came
from r22, on the layout of a198801, and were compared in r24. Before
release 1.2 they came from r16, on the layout
of be87003, and were compared in r17 and r19. r18 ran the functional checks alone, on the
testbench of release 1.1.1. From r13 on the figures come from sign-off
runs of the named checks, and r14's are those of its last step.

2 Releases
==========

The repository holds no release tags, so each release is named by its
commit alone.

.. table:: Releases

   ======= ======== ========= ====================================================
   Release Commit   Run       Verdict
   ======= ======== ========= ====================================================
   1.0     5fec115  r09       SIGNOFF FAIL with ``--release``: 30 checks passed,
                              and TopMetal2 density (TM2.c) is open
   1.0.1   a7fcc5b  r12       SIGNOFF FAIL with ``--release``: 31 checks passed,
                              faults 5 of 5, and TM2.c is open (r11 without
                              ``--release``: SIGNOFF OPEN)
   1.1     198446d  r17       SIGNOFF FAIL with ``--release``: 30 checks passed
                              (lock not applicable in the clone), faults 5 of 5,
                              and TM2.c is open (r16 without ``--release``:
                              SIGNOFF OPEN, lock passed)
   1.1.1   cf21298  r19       SIGNOFF FAIL with ``--release``: 30 checks passed
                              (lock not applicable in the clone), faults 24 of
                              24, and TM2.c is open
   1.2     bbed9f9  r24       SIGNOFF FAIL with ``--release``: 31 checks passed,
                              faults 24 of 24, and TM2.c is open (r22 without
                              ``--release``: SIGNOFF OPEN)
   1.3     9d44811  r27       SIGNOFF FAIL with ``--release``: 31 checks passed,
                              faults 24 of 24, and TM2.c is open (r26 without
                              ``--release``: SIGNOFF OPEN; r30 the same on
                              a234361)
   1.3.1   0886a6a  r31       SIGNOFF FAIL with ``--release``: 32 checks passed,
                              ``[frozen]`` among them, faults 31 of 31, and
                              TM2.c is open (r28: record of nine checks)
   1.4     728a574  r33       SIGNOFF FAIL with ``--release``: 31 checks passed,
                              faults 31 of 31, and TM2.c is open (r33 on
                              34738fa; r34: function checks of 728a574; r35
                              the same as r33 on cff2382; r36: function
                              checks and faults of the testbench of 7704a4c)
   ======= ======== ========= ====================================================
