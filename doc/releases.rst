.. ----------------------------------------------------------------------------
.. releases.rst  Release history of the tnr block
.. ----------------------------------------------------------------------------

=====================
tnr release history
=====================

Each release is named by its commit, since the repository holds no tags.
Every release builds from its own commit, and its run record in ``runs/``
gives the sign-off run that made its figures.

.. table:: Releases

   ======= ======== ====== =====================================================
   Release Commit   Run    Contents
   ======= ======== ====== =====================================================
   1.0     5fec115  r09    first signed-off layout, TM2.c open
   1.0.1   a7fcc5b  r12    hold copies in their regions, planted faults
   1.1     198446d  r17    extraction as sign-off, fewer hold cells, size-down
   1.1.1   cf21298  r19    testbench closure, layout of release 1.1
   1.2     bbed9f9  r24    clock structure from the floorplan, APB clock gates,
                           layout of a198801 (recorded in r22)
   1.3     9d44811  r27    spare cells, revision in metal, electromigration,
                           transition limits, layout of 5754df8 (recorded in
                           r26)
   1.3.1   0886a6a  r31    release 1.3 with the refused-commit flag and
                           revision 0x02 in metal alone (recorded in r28)
   1.4     728a574  r33    output hold only with a full skid, row-end release
                           by the feeds, the refused-commit flag in the RTL,
                           new layout at the frozen outline (recorded in r32)
   ======= ======== ====== =====================================================

1 Release 1.4
=============

Release 1.4 is a new layout from synthesis on, at the outline frozen at RTL
freeze (349 rows of 4396 sites, a die of 2148.48 x 1334.34 um). Releases 1.2
to 1.3.1 had been built five sites narrower, because the core was derived
again from the release 1.2 netlist and then held there. The RTL is release
1.3.1's function, with the refused-commit flag and revision 0x02 now in the
RTL and bench themselves, and with two repairs: the output hold is
requested only when both skid entries will be full, so a slave that waits
for ``out_tvalid`` no longer stalls every beat, and at a row end the last
block's window is freed once both feeds have started the next row. The ECO
stage now sizes the buffers and inverters of tie-cell trees by their
extracted load. The review table gives the faults as findings 45 to 47, and
the records are ``runs/r32_record.rst`` and ``runs/r33_release.rst``.

Run r32 (``make signoff SIGNOFF_ARGS=--record``) wrote the record on the
layout before the tie-tree sizing and failed the electrical check on one
tie-tree net. Run r33 built 34738fa from a clean checkout with ``make
signoff SIGNOFF_ARGS=--release``: 31 checks passed, the rebuilt views equal
the committed ones, the 31 planted faults were caught, the record matched
16 of 16 items, and DRC failed on TM2.c alone, so the release verdict is
SIGNOFF FAIL with that one open item. Release 1.4 is commit 728a574, which
adds two phases to the ``row_end_release`` run, and its function checks
passed as r34. The targets table and the open items are in the README.

Run r35 repeated the release run on a clean clone of cff2382 on a new
machine, with the verdict and figures of r33. Commit 7704a4c, after the
release, changes the testbench alone: the late-feed phases of
``row_end_release`` also run on rows of 464 samples and fail unless the
early feed stops at 112 beats, which catches sign-off's mutant 96 (review
finding 48). Its function checks passed as r36, with 20 of 20 control
mutants caught. The record is ``runs/r35_release.rst``. Commit 4cb3cdc
adds ``make tie-sim``, which fails unless the RTL's ``scan_out`` is 0
before every clock edge, with a planted fault that removes the tie (review
finding 49, ``runs/r37_scan_tie.rst``). The RTL and layout are unchanged.

2 Release 1.3.1
===============

Release 1.3.1 is release 1.3 with one functional change in metal alone:
the sticky refused-commit flag ``STATUS[4]``, its clear bit ``CTRL[1]`` and
revision 0x02 (interface specification, section 6.1; specification, section
9.6). Release 1.3's RTL, bench, flow and sign-off configuration are
unchanged, so ``make signoff`` still builds release 1.3. The change is the
stage ``make eco-layout`` on release 1.3's rebuilt layout, which it first
checks against the committed fingerprint, with its RTL and bench changes
as patches in ``eco/`` and its own sign-off configuration
``eco/tnr.toml``. Release 1.3.1 is commit 0886a6a, first named as
5f3a9d9, whose ``make count`` did not yet read the list of used spares.
Its record run r28 wrote the figures of name ``tnr-eco`` into
``runs/signoff.csv``. Run r29 built 5f3a9d9 from a clean checkout but was
stopped before its faults check ended, and run r31 built 0886a6a from a
clean checkout with ``make signoff-eco SIGNOFF_ARGS=--release``: 32 checks
passed, ``[frozen]`` and the zero-cell goals among them, the 31 planted
faults were caught, the record matched 16 of 16 items, and DRC failed on
TM2.c alone, so the release verdict is SIGNOFF FAIL with that one open
item, as for release 1.3. Run r30 repeated release 1.3's release run on a
later commit with the same verdict and figures. The records are
``runs/r28_change.rst``, ``runs/r29_release.rst``,
``runs/r30_release13.rst`` and ``runs/r31_release.rst``. The change's
scripts, patches and configuration stay in ``eco/`` and run at commit
0886a6a (``make signoff-eco``).

Release 1.3.1 is release 1.3 with one functional change made in metal
alone: the sticky ``STATUS.COMMIT_REFUSED`` flag, its clear bit
``CTRL.CLEAR_REFUSED``, and revision 0x02 (``ID`` 0x544E5202), as the
interface specification, section 6.1, gives them. Every cell of release 1.3,
filler and decap included, keeps its master and place, and Via3 and every
layer above it are unchanged. Release 1.3's RTL, bench, flow and sign-off
configuration are kept, so ``make signoff`` still builds and signs off
release 1.3. ``make signoff-eco`` builds release 1.3's layout, checks it
against the committed fingerprint, applies the change
(``make eco-layout``), builds its views and runs the change's sign-off
(``eco/tnr.toml``, with the same limits, a ``[frozen]`` table and goals of
zero cells added, removed, resized and moved) and the checks of the changed
layout. The RTL and bench changes are the patches ``eco/rtl.patch`` and
``eco/bench.patch``, applied to a copy in ``build/eco/src``. Release 1.3.1
is commit 0886a6a, with the layout of 6e303f8. It was first named as
5f3a9d9; 0886a6a adds the count's reading of the list of used spares, and
documents. The record run r28 wrote the figures of name ``tnr-eco`` into
``runs/signoff.csv``. The release run r31 (``make signoff-eco
SIGNOFF_ARGS=--release`` on a clean clone of 0886a6a) passed 32 checks,
``[frozen]`` and ``goals`` among them, caught the 31 planted faults and
matched the record in 16 of 16 items. DRC failed on TM2.c alone, so the
release verdict is SIGNOFF FAIL with that one open item, as for release
1.3. Release 1.3's own release run was repeated as r30 on a234361, with
release 1.3's verdict and figures.

.. table:: Targets of release 1.3.1

   =============================== ================= ================= ================= ====
   Target                          Release 1.3       Aim               Release 1.3.1     Met
                                   (r26, r27)                          (r31)
   =============================== ================= ================= ================= ====
   function                        flag absent,      section 6.1 in    patched bench 16  yes
                                   ``ID`` 0x544E5201 bench, model and  of 16 on RTL and
                                                     netlist           gatesim 24 of 24
   base                            not fingerprinted two clean builds  three builds      yes
                                                     agree             byte-identical,
                                                                       165 of 165 items
   ``[frozen]`` against the base   none              passes; cells     passes; 0, 0, 0,  yes
                                                     added, removed,   0 (32 nets with
                                                     resized, moved 0  new wiring)
   layers changed                  none              Metal1 to Metal3, Metal1 to Metal3, yes
                                                     Via1, Via2        Via1, Via2
   ``equiv`` (patched RTL),        pass              pass              pass              yes
   ``rtl``
   sign-off of the change          none              TM2.c the only    32 passed, faults yes
                                                     open item         31 of 31, record
                                                                       16 of 16; TM2.c
                                                                       the only failure
   worst setup slack, both modes   +0.692 ns         at least +0.3 ns  +0.692 ns         yes
   hold slack                      +0.092 ns         not negative, no  +0.074 ns, no     yes
                                                     cell added        cell added
   largest data transition, slow   1.377 ns          at most 1.4 ns    1.377 ns (reset   yes
                                                                       pin)
   chosen clock and reset leaf,    0.122 / 0.106 ns  at most 0.21 /    0.171 / 0.176 ns  yes
   slow                                              1.4 ns
   supply EM; clock and active     0.269; 0.102 /    at most 1.0       0.269; 0.102 /    yes
   net EM                          0.043                               0.043
   scan                            9 chains, 68      flag on the       chain 8 of 426    yes
                                   spare flops on    ``apb_clk``       flops, shift
                                   none              chain, shift      passes
                                                     passing
   coverage; mutants               98.653% /         at least release  98.669% /         yes
                                   97.49%; 30 of     1.3's; all killed 97.531%; 30 of
                                   30, 20 of 20                        30, 20 of 20
   ``core_clk`` tree, spread, port r27 count         within 1% or 5 ps ``core_clk``      yes
   skew, power outside the SRAMs,                                      figures equal,
   stall path                                                          power +0.004 mW,
                                                                       stall path equal
   =============================== ================= ================= ================= ====

The count of nets with new wiring is the frozen check's on layout 5 of r28,
which differs from the released one by one notch patch. Setup and hold
slack are r31's, equal to r28's record. ``make em``, ``make count``,
``make spares`` and ``make report-stall`` ran in r31's ``make signoff-eco``
on its own results, and its DEF and GDS equal those of the working tree's
layout of 6e303f8 to the byte. Coverage and mutants are sign-off's checks
on the patched copy in r28's work, and r31's coverage and mutants checks
passed. The chosen leaves are r28's tap list before the change and
``make eco-taps`` after it, which also gives the flag's shift hold at the
fast corner, +0.205 ns into its scan input and +0.212 ns out of its
output. The worst hold path moved to an ``apb_paddr`` input of the
register block, whose flops share the clock leaf that took the flag. Of
``make count``'s figures only those of ``apb_clk`` moved, by at most 14 ps
(the sequencer group's mean insertion). No diode or delay cell of the
group was needed.

.. image:: images/tnr_change.png
   :width: 480

The picture (``make eco-picture``) shows spare group 27 in yellow, the old
wiring of the nets that the change tapped in blue and the new branches in
red, up to the register block's flops on the right.

3 Release 1.3
=============

Release 1.3 is a base-layer release. It keeps the function, the ports, the
outline, the pins, the SRAM placement and the clock structure of release
1.2, and adds 34 spare groups and a revision field of eight tie pairs
(specification, sections 9.4 and 9.5), an electromigration check
(``make em``), and transition limits of 1.4 ns on data nets and 0.21 ns on
clock nets, which the flow repairs to. Release 1.3 is commit 9d44811. Its
layout is that of commit 5754df8, whose record run r26 gave SIGNOFF OPEN
with TM2.c the only open item and wrote ``runs/signoff.csv``. Run r27 built
it from a clean checkout of 9d44811 with ``make signoff
SIGNOFF_ARGS=--release``: 31 checks passed, the rebuilt views equal the
committed ones, the record matched 16 of 16 items, the planted faults were
caught 24 of 24, and the DRC check failed on TM2.c alone, so the release
verdict is SIGNOFF FAIL with that one open item. The targets table and the
open items follow, and the records are ``runs/r25_spares.rst``,
``runs/r26_record.rst`` and ``runs/r27_release.rst``.

Release 1.3 is a base-layer release on the function, ports, outline, pins,
SRAM placement and clock structure of release 1.2. It adds 34 groups of
spare cells and a revision field that metal can change, so that the next
release can make a functional change in metal alone, an electromigration
check, and transition limits of 1.4 ns on data nets and 0.21 ns on clock
nets. Release 1.3 is commit 9d44811, with the layout of 5754df8. Run r27,
``make signoff SIGNOFF_ARGS=--release`` on a clean clone of that commit,
passed 31 checks, caught the 24 planted faults and matched the record of
r26 in 16 of 16 items. The DRC check failed on TM2.c alone, so the release
verdict is SIGNOFF FAIL with that one open item, as for every release
before. Every figure below comes from r26's sign-off run and from
``make count``, ``make spares``, ``make em`` and ``make report-stall`` on
it, and r27's sign-off run and the same reports in its clone gave the same
figures. The release 1.2 column is run r24.

.. table:: Targets of release 1.3

   =============================== ================= ================= ================= ====
   Target                          Release 1.2       Aim               Release 1.3       Met
                                   (r24)                               (r26, r27)
   =============================== ================= ================= ================= ====
   spare area, share of standard   none              1 to 1.5%         1.34% (34         yes
   cells                                                               groups)
   largest distance from a         none              at most 200 um    260.9 um          no
   register or logic cell to a                                         (registers),
   spare group                                                         365.9 um (logic)
   revision field                  constant in the   eight tie pairs,  eight pairs,      yes
                                   RTL               0x01              0x01
   supply EM, worst ratio to the   not checked       at most 1.0       0.269 (Metal1)    yes
   DC limit, fast corner
   clock and active net EM, worst  not checked       at most 1.0       0.102 / 0.043     yes
   ratio (stand-in)
   largest data transition, slow   2.091 ns (stall   at most 1.4 ns    1.377 ns (reset   yes
                                   path)                               pin; stall path
                                                                       1.041 ns)
   worst setup slack, both modes   +0.541 ns         at least +0.3 ns  +0.692 ns         yes
   hold cells (on SRAM inputs)     504 (81)          at most 530 (90)  590 (41)          no
   power outside the SRAMs         58.16 mW          at most 58.8 mW   57.31 mW          yes
   clock tree power                8.18 mW           at most 8.4 mW    7.75 mW           yes
   ``core_clk`` levels below the   9                 at most 10        9                 yes
   root delay
   insertion spread, slow          0.275 ns          at most 0.29 ns   0.255 ns          yes
   port-register skew, slow        0.147 ns          at most 0.15 ns   0.151 ns          no
   reference arrival, slow         1.717/1.986 ns    within 0.1 ns of  1.666/1.912 ns    yes
                                                     1.1 (1.627/1.939)
   reference arrival, fast         0.716/0.835 ns    within 0.1 ns of  0.696/0.813 ns    yes
                                                     1.1 (0.687/0.845)
   sign-off                        TM2.c open        the same          TM2.c open        yes
   =============================== ================= ================= ================= ====

The distances are to the nearest group's centre, x plus y, over the cells
outside the two crossing-bus fences, where no group may stand (368.8 um
with the fences). The power outside the SRAMs includes the spares'
leakage. Hold slack is +0.092 ns, the static IR drop 0.121%, coverage
98.653% of lines and 97.49% of branches, and the block sustains 276.8
Msample/s against 249. The release history, with the figures of every
release, is in ``doc/releases.rst``.

4 Release 1.2
=============

Release 1.2 is commit bbed9f9. It designs the ``core_clk`` and ``apb_clk``
trees from the floorplan in the project's own scripts (specification,
section 11), gates the clocks of the two idle APB register groups that the
activity report of release 1.1.1 found (run r20), and gives the slowest
stages of the worst setup paths stronger drivers in the ECO. Its layout is
that of commit a198801, whose record run r22 (``make signoff
SIGNOFF_ARGS=--record``) gave SIGNOFF OPEN with TM2.c the only open item
and wrote ``runs/signoff.csv``. Run r24 built it from a clean checkout of
bbed9f9 with ``make signoff SIGNOFF_ARGS=--release``: 31 checks passed,
the rebuilt views equal the committed ones, the record matched 16 of 16
figures, the planted faults were caught 24 of 24, and the DRC check failed
on TM2.c alone, so the release verdict is SIGNOFF FAIL with that one open
item. The targets table and the open items are in the README of that
commit, and the records are ``runs/r22_record.rst``, ``runs/r23_tree_power.rst`` and
``runs/r24_release.rst``.

.. table:: Targets and results of release 1.2

   ================================== ================ ============================ ======
   Target                             Limit            Measured                     Run
   ================================== ================ ============================ ======
   core clock, slow corner with OCV   7.042 ns         setup slack +0.672 ns        r24
   both modes, all corners            0 ns             setup +0.541, hold +0.103 ns r24
   APB clock                          20 ns            met                          r24
   throughput                         249 Msample/s    276.8 Msample/s              r24
   planned size                       about 31,000     28,981 logic cells           r24
   static IR drop per rail            3%               0.124% worst rail            r24
   stall path setup, slow / fast      0 ns             +1.121 / +3.177 ns           r23
   stall path hold, slow / fast       0 ns             +0.491 / +0.137 ns           r23
   DRC, LVS, antennas                 none             TM2.c open, clean, 0         r24
   timing models against the layout   20 ps            within 4 ps, resets judged   r23
   coverage (lines, branches)         90%              98.651%, 97.468%             r24
   mutants caught (all, control)      85%, 70%         100%, 100%                   r24
   planted faults caught              all              24 of 24                     r24
   ================================== ================ ============================ ======

The layout as placed and as routed, drawn by ``make pictures`` from the
release layout, shows the eight SRAMs in their two columns, the standard
cells between and below them, and the TopMetal1 supply straps:

.. image:: images/tnr_placed.png
   :width: 600

.. image:: images/tnr_routed.png
   :width: 600

5 Release 1.1.1
===============

Release 1.1.1 is commit cf21298. It keeps the RTL, the outline and the
layout of release 1.1 and closes the holes of the testbench that the
records of release 1.1 listed. Run r19 built it from a clean checkout of
that commit with ``make signoff SIGNOFF_ARGS=--release``: 30 checks passed,
the rebuilt views equal the committed ones, the record matched 16 of 16
figures, the planted faults were caught 24 of 24, and the DRC check failed
on TM2.c alone, so the release verdict is SIGNOFF FAIL with that one open
item, as for release 1.1. The layout is unchanged, and its figures from
release 1.1 (run r17, section 3) stand. Run r18 ran the coverage,
mutant, gate-level, macro and fault checks on the new testbench in the main
tree. The records are ``runs/r19_release.rst`` and ``runs/signoff.csv``.

.. table:: Testbench figures of release 1.1.1

   ================================== ================ ============================ ======
   Target                             Limit            Measured                     Run
   ================================== ================ ============================ ======
   testbench runs                     12, 40 s each    12, each under 3 s           r19
   coverage (lines, branches)         90%              98.7%, 97.5%                 r19
   mutants caught (all, control)      85%, 70%         30 of 30, 20 of 20           r19
   planted faults caught              all              24 of 24                     r19
   meetings aimed and counted         every one        25 of 25                     r19
   cases proved unreachable           2                2, complete proofs           CI
   resets runs at other phases        2 phases         4 of 4 runs pass             CI
   ================================== ================ ============================ ======

The testbench changed as follows.

- Every window read is checked where it is performed. The testbench's
  model of the SRAM macro has the kit model's ports and behaviour and
  reports each access, and the testbench classifies every read by block,
  scoring offset or fetch line and compares its data with the reference
  model's samples at that word (specification, section 13.1). The check
  runs in every run, and in the gate-level runs on both netlists.
- The ``stalls`` run ends with holds that start while the read of fetch
  line 7 waits in R0, with both feeds always valid, held until the writer
  could reach the read's word, for odd blocks with the winner in each of
  the four groups and for row ends with the winner in each window column,
  in both references (16 cases). The planted fault of review finding 3, a
  column released on the sequencer count, fails ``stalls`` at the
  window-read check, and the review table names that run.
- Every meeting of requests that the interface specification gives is
  aimed at by one run, which counts it and fails if the count stays at
  zero. The table of meetings, runs, counts and faults is in the
  specification, section 13.2. 19 planted faults were added for them, 24 in
  all.
- The second skid entry and a stall at the settings load point are proved
  unreachable on the RTL by the model checker (``make prove``, in CI), and
  each proof fails on a patch that makes its case reachable
  (``make prove-faults``).
- The commit of the ``resets`` runs is timed from counted clock edges
  after the reset pin falls. ``make bench-phases`` (in CI) runs both seeds
  with ``apb_clk`` started at 0.08 and 0.71 of its period, against the 0.37
  of the twelve runs, and each run reaches every meeting that it aims at.
- The interface specification gives two APB meetings of its sections 6
  and 6.1 their rows in the meeting table, counts the edge of a transfer
  kept through an APB reset from the reset pin, and states the set that a
  reload delivers after an APB reset during it.

6 Release 1.1
=============

Release 1.1 is commit 198446d. It keeps the RTL, the outline, the pins, the
SRAM placement and the hold-copy regions of release 1.0.1 and takes cells
out of the layout. Run r17 built it from a clean checkout of that commit
with ``make signoff SIGNOFF_ARGS=--release``: 30 checks passed, the planted
faults were caught 5 of 5, and the DRC check failed on one density rule on
TopMetal2, which the block leaves to the chip and which stays listed as
open (its README, section 3). A release run allows no open item, so the release
verdict is SIGNOFF FAIL with that one item, as for release 1.0.1. Run r16,
the whole sign-off without the release bars on the same layout, wrote
``runs/signoff.csv`` and gave SIGNOFF OPEN with the lock check and the
kit's extra DRC rules passed. Release 1.0.1 is commit a7fcc5b (run r12) and
release 1.0 is commit 5fec115 (run r09); both still build from their
commits. The repository holds no release tags.

.. table:: Targets and results

   ================================== ================ ============================ ======
   Target                             Limit            Measured                     Run
   ================================== ================ ============================ ======
   core clock, slow corner with OCV   7.042 ns         setup slack +0.426 ns        r17
   both modes, all corners            0 ns             setup +0.426, hold +0.068 ns r17
   APB clock                          20 ns            met                          r17
   throughput                         249 Msample/s    276.8 Msample/s              r17
   planned size                       about 31,000     29,243 logic cells           r17
   die area, frozen outline           2,866,803 um2    2,866,803 um2                r17
   static IR drop per rail            3%               0.16% worst rail             r17
   crossing-bus latency               2 cycles         2 flops, every bit           CI
   ready to every enable              1 cycle          one stage, 391 enables       CI
   hold copies in their regions       section 7        4 of 4, placed and final     CI
   stall path setup, slow / fast      0 ns             +0.329 / +2.699 ns           r16
   stall path hold, slow / fast       0 ns             +0.937 / +0.283 ns           r16
   DRC, LVS, antennas                 none             TM2.c open, clean, 0         r17
   metal density, Metal1 to TopMetal1 kit's rules      all met                      r17
   timing models against the layout   20 ps            within 6 ps, resets judged   CI
   coverage (lines, branches)         90%              98.7%, 97.5%                 r17
   mutants caught (all, control)      85%, 70%         100%, 100%                   r17
   planted faults caught              all              5 of 5                       r17
   ================================== ================ ============================ ======

6.1 Targets of release 1.1
--------------------------

The plan of release 1.1 set the targets below against release 1.0.1. Each
figure comes from ``make count`` (``scripts/count_layout.tcl``) on the
final layout with the sign-off run's parasitics and instance power, the same
script on both layouts (r13 for release 1.0.1, r17 for release 1.1).

.. table:: Release 1.1 against release 1.0.1

   =============================== ================= ================= ================= ======
   Target                          Release 1.0.1     Aim               Release 1.1       Met
   =============================== ================= ================= ================= ======
   hold cells                      2,779             at most 926       618               yes
   power outside the SRAMs         60.72 mW          at most 54.65 mW  60.52 mW          no
   port register skew, slow        0.419 ns          0.15 ns           0.205 ns          no
   cell area without decap, tap,   823,825 um2       lower             802,186 um2       yes
   fill
   ``core_clk`` levels             13 to 16          fewer             14 to 17, 13 to   no
                                                                       16 below the root
   insertion spread, slow          0.545 ns          narrower          0.298 ns          yes
   clock tree power                9.30 mW           lower             9.58 mW           no
   reference arrival, slow         1.631/1.915 ns    within 0.1 ns     1.627/1.939 ns    yes
   reference arrival, fast         0.666/0.800 ns    within 0.1 ns     0.687/0.845 ns    yes
   smallest SRAM lead, fast        0.133 ns          covers the hold   0.298 ns          partly
   SRAM-input hold cells           263               none              66                no
   sign-off                        31 pass, TM2.c    the same          30 pass and lock  yes
                                   open                                in r16, TM2.c
                                                                       open
   =============================== ================= ================= ================= ======

The missed targets of release 1.1, with their best figures and limits, were
listed in its README. Those that release 1.2 did not close are in the
README again.

6.2 Changes since release 1.0.1
-------------------------------

- Timing after routing, the ECO and the views use the extraction that
  sign-off uses: the technology LEF's via resistances (the platform's wire
  values gave a tenth of them) and one SPEF a corner with the capacitance
  scaled by 1.12 and 0.88. ``make correlate`` compares the ECO's slack with
  a sign-off run's on the 200 worst endpoints of each check, mode and
  corner, and every repair margin is set from that measurement (r14).
- Cells with setup slack beyond the global-route correlation are sized
  down before detailed routing (about 2,200 cells).
- Each synchronized reset reaches its registers through a buffer tree of 4
  (core) or 3 (APB) levels behind the test bypass, in place of 3 to 10.
- The scan chains are ordered again by clock leaf after the clock tree and
  before hold repair: 3 hold cells on scan data, against 2,082.
- The SRAM clock taps are aimed at the fast corner against the earliest
  input register, and a buffer between the clock pin and the root holds the
  mean register arrival at release 1.0.1's (r15).
- ``make count`` and ``make report-clock`` give the layout's figures, and
  ``make signoff`` runs the correlation and the count after the sign-off
  run.
- The integration notes give the clocks, reset arcs and model check of the
  new views. The reference arrival there is read with sign-off's parasitics
  and so reads later than the figures given for release 1.0.1.
