.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and coverage
.. ----------------------------------------------------------------------------

=============================
Onyxgrain-TNR design review
=============================

1 Scope
=======

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second review of the plan added the cases of
section 3. Each finding below gives the failing case, its severity, the fix,
and the testbench run or sign-off run that covers it. Testbench runs are
named by their plusargs (``+test=NAME``).

2 First review
==============

The findings of the first review are listed below. Serious findings stop the
block or lose data. Minor ones are wrong figures or rules.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Block 239 of a 1920-sample row holds ring columns 119 to 122. Its
       fetch fell in the slot of the next row's block 0, which needs four
       new columns, but only 64 words were free until that fetch. Nothing
       moved.
     - serious
     - A fetch-only slot follows the last block of every row, and the first
       block of a row waits for its columns 0 to 3.
     - ``rows`` (two rows of 1920 and of 960 with the next block waiting),
       ``workload`` (rate over whole rows)
   * - 2
     - A hold loaded from ``out_tready`` alone froze the blend when the slave
       waited for TVALID before raising TREADY, so TVALID never rose.
     - serious
     - The hold is set only when ``out_tready`` is low and the skid will hold
       a beat.
     - ``stalls`` (TVALID-first slave, random TREADY), skid assertion in the
       RTL
   * - 3
     - A hold just after the last fetch line's address was registered left
       that read in R0 while the column already counted as free. The writer
       overwrote it, and the fetch returned the new column.
     - serious
     - A column is released by the port B read actually performed on its last
       fetch line.
     - ``make prove``: the hold never starts while that read waits in R0
       (section 13.3 of the specification), and the proof fails when the
       hold is requested for any waiting beat
   * - 4
     - After a core reset alone no request came from APB, so the core ran on
       the defaults.
     - serious
     - A core reset sets a reload request that crosses to APB. The reload
       takes effect at once, and no block starts before it lands.
     - ``resets`` (core reset alone after a commit, every later block checked
       with the committed set)
   * - 5
     - An APB reset alone during a request cleared the shadow while the core's
       synchronized request was still high, so the core took a torn or
       uncommitted set.
     - serious
     - The shadow loads only at a commit, and only its valid flag is cleared,
       by both resets together.
     - ``apb_sweep`` (APB reset at 63 offsets of one transfer, old or new
       set whole)
   * - 6
     - A core reset cleared the crossing-bus valid stages and dropped writes
       that the bus owner had paid credits for.
     - serious
     - The crossing-bus stages have no reset and follow their input in every
       cycle.
     - every run (crossing bus checked at two cycles in every cycle),
       ``resets`` (streaming through core resets)
   * - 7
     - A shifted 0 at the last reset synchronizer stage cleared every flop of
       its domain, chains included.
     - serious
     - With ``test_mode`` high the reset synchronizers pass the pins straight
       through.
     - ``scan-sim`` (two patterns through all nine chains, a 0 held at every
       reset synchronizer stage)
   * - 8
     - The feed rule was given as 75% overall, but the last 32 lines of a
       column must arrive within 40 cycles.
     - minor
     - The specification states the 40-cycle rule and the 48-in-64 average.
     - ``backpressure`` (feeds paced at the rule), ``workload``
   * - 9
     - The ring address restarted at each row, so a 123-column row put the
       next row's column 0 over a live column.
     - minor
     - One free-running column count is shared by writer and reader.
     - ``rows``
   * - 10
     - After a core reset in mid-traffic the first beat accepted could be in
       the middle of a block or a column.
     - minor
     - Each input discards beats until its next row-start marker.
     - ``resets`` (reset in the middle of a block and of a column)
   * - 11
     - 145 crossing-bus pins on Metal3 at two-track spacing need about 122 um
       and did not fit a 100 um channel.
     - minor
     - The crossing channel is 150 um.
     - floorplan check in CI (pin sides), placed pin report
   * - 12
     - The SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner, far
       more than a flop's clock-to-output.
     - minor
     - The SRAM clocks lead their registers by about 0.5 ns, and delay cells
       in the pin channels fix the rest.
     - hold at both corners in the whole sign-off run (r05: +0.068 ns at the
       fast corner), SRAM clock lead in the run record r04
   * - 13
     - The cell ceiling was misstated.
     - minor
     - The locked figure is 62,000, and sign-off allows the synthesized
       netlist 1.5 times that.
     - cell count of the first synthesis in the run table
   * - 14
     - Two edge pin counts were off by two.
     - minor
     - Corrected in the plan, and again for the row tags (section 3).
     - floorplan check in CI

3 Second review
===============

The cases below came from a second reading of the plan. Each held, and each
is fixed in the specification and the design.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A core reset late in a row, after both feeds had sent the next row's
       marker and first beats while the current input still waited outside
       with that row's first block, made the feeds resume one row later than
       the current input, for good.
     - serious
     - Every row-start marker carries a 4-bit row tag. After a core reset
       each input holds its marker, and inputs that are behind discard to
       their next marker until all three tags match.
     - ``resets`` (core reset near a row end with the next row's feed
       columns already sent)
   * - 16
     - A commit during a frame and a 200-cycle output stall at that frame's
       last block let the writers run on, so the next frame started and
       switched the settings while the last block was still in the blend.
     - serious
     - The settings load when the first block of a frame enters the blend.
     - ``stalls`` (commit, then a 200-cycle stall at the frame's last block)
   * - 17
     - A source that held ``cur_tuser[32]`` over all eight beats of a block made
       the current input resync on a later beat after a core reset, so every
       later block was shifted by some lines.
     - minor
     - The sideband bits [37:32] must be 0 on beats 2 to 8, and the testbench
       drives them so.
     - every run (sideband on the first beat only), ``resets``
   * - 18
     - A second commit within one frame had no defined outcome: dropped,
       stalled on ``apb_pready``, or copied late and torn.
     - minor
     - A commit while ``BUSY`` is high changes nothing and completes with
       ``apb_pslverr``. ``STATUS.BUSY`` can be read.
     - ``registers`` (commit while busy, BUSY read-back)
   * - 19
     - A brief overlap of the two resets could clear some shadow flops and
       not others, so the reload delivered a mixed set.
     - serious
     - The shadow data has no reset. The overlap clears one valid flag, and a
       reload while it is clear delivers the defaults.
     - ``resets`` (both resets together at the minimum length)

4 Release 1.1 review
====================

The plan of release 1.1 (power and area recovery at the frozen outline) was
read against the requirements and the records of release 1.0.1. Its five
findings are numbered 15 to 19 in that review and 20 to 24 here. Each is
covered by a run of the release 1.1 layout.

.. list-table:: Release 1.1 review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A shorter tree would move the chip's port budgets unseen. The chip's
       tree is balanced to the block's reference arrival, and the block's
       constraints count each budget from its own mean, so a block report
       reads the same whatever the tree is, while on the chip a tree shorter
       by d takes d from every input and from the hold of every output. The
       reset bounds count from the same reference.
     - serious
     - Buffers between the clock pin and the root keep the mean register
       arrival at release 1.0.1's, and the reference arrival stays within
       0.1 ns of it at both corners.
     - ``make count``: reference arrival against the release 1.0.1 count
       (r13) at both corners; ``make check-model``
   * - 21
     - The SRAM lead was to be set on a tree that a later step replaces, and
       the column's data registers are port registers, so the lead cannot
       come from delaying them.
     - serious
     - The SRAM taps are chosen in the tree stage on the tree just built,
       aimed and corrected at the fast corner.
     - ``make report-clock``: SRAM input setup, read address, write data and
       read data paths at both corners on the final layout
   * - 22
     - The lead was measured against the mean of an SRAM's registers, so one
       register could clock 0.124 ns after its SRAM where the mean lead was
       0.5 ns, and its path carried a delay cell.
     - serious
     - The lead is aimed at the earliest register of each SRAM's inputs at
       the fast corner, with the macro's hold, the uncertainty, the derate
       and the ECO's margin, less the clock-to-output.
     - ``make count``: smallest lead over all SRAM input registers at the
       fast corner, and the hold cells on SRAM inputs before (r13) and after
   * - 23
     - Sizing down after detailed routing would undo the correlated hold
       margin, since the ECO reroutes every net whose pin changed cell and
       hold moved by up to 40 ps between estimate and extraction.
     - serious
     - Cells are sized down after the global-route repair, above the margin
       that the global-route correlation sets. The ECO's own setup repair is
       followed by extraction, hold repair and the correlation measurement.
     - ``make correlate`` on the final layout after ``make signoff``, and
       fast-corner hold in the release run
   * - 24
     - The chains were to be ordered by clock leaf before the leaves exist,
       since hold repair runs straight after the tree, so shift-path delay
       cells went in before any reorder.
     - minor
     - The stitch after global placement stays for the placed design's
       checks. Each chain is ordered again by clock leaf after the tree and
       before hold repair.
     - ``scan-sim`` on the final netlist, the sign-off run's placed-design
       check in CI, and the hold cells on scan data paths in ``make count``

5 Release 1.2 review
====================

The plan of release 1.2, a clock structure designed from the floorplan and
power by clock gating, was read against the requirements and the records of
release 1.1. Its findings follow the numbering above.

.. list-table:: Release 1.2 review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The size-down would shrink the new drivers of the worst setup paths
       back to its 0.45 ns estimate margin, where the global-route estimate
       reads up to 0.42 ns more slack than sign-off, and the ECO repaired
       setup only below 0 ns, so sign-off could read about +0.03 ns.
     - serious
     - The size-down margin is the measured estimate error plus the 0.3 ns
       target (0.72 ns). The drivers are added in the ECO stage on the
       routed layout, after the size-down, and the ECO repairs setup up to
       0.3 ns.
     - sign-off's worst setup in both modes, ``make report-stages`` on the
       200 worst ``func`` paths, and ``make correlate`` on the release
       layout
   * - 26
     - Splitting clock gates by fan-out would turn the 32 current-store bank
       gates and the 16 fetch-store line gates into about 384 gates, whose
       clock pins switch in every cycle, about 1 mW more against the idle
       leaf buffers below the old gates.
     - serious
     - A gate is copied only for registers in another region that lie at
       least 200 um from the rest, and drives its registers through a mid
       and leaves of small cells. Each tree's clock power is estimated at
       the tree stage with the workload's activity (``make tree-power``)
       and read again from the workload's power at sign-off.
     - the clock power of ``make count`` on the release layout (8.18 mW),
       and the tree-stage estimates of the release 1.1.1 and 1.2 trees
       against their routed figures in run record r23
   * - 27
     - The levels target was counted from the root delay, while the count
       script includes the root delay cells.
     - minor
     - Levels are counted below the root delay, which is at most three
       cells.
     - ``make count``: levels to every register less the root delay cells
   * - 28
     - The current store and the sequencer are driven by the lanes' hold
       copy, and no hold copy sits in their region, so new enables could not
       take a copy of their own region.
     - minor
     - A new enable that the stall freezes is driven from the hold copy that
       drives its module today. The only new enables, of the APB gates, are
       not frozen by the stall.
     - ``make check-stall``

6 Release 1.3 review
====================

The plan of release 1.3, spare cells, a revision that metal can change,
electromigration and a transition limit, was read against the requirements,
the records of release 1.2 and the flow scripts. Its findings follow the
numbering above.

.. list-table:: Release 1.3 review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - Spare scan flops, with their clocks tied low, stop the scan stitch
       and the reorder (a scan flop with no clock), and the floorplan check
       and the chain trace of ``make scan-sim`` then fail on scan flops
       that are on no chain.
     - serious
     - Every script that walks scan flops skips the spare prefix by name
       and prints how many it skipped. The chain trace fails if a spare
       flop is found on a chain.
     - the stitch, reorder, floorplan check and ``make scan-sim`` on the
       release layout (68 spare flops skipped by each), and the spare
       report's count
   * - 30
     - A group of the listed cells is about 280 um2, so 1.5% of the
       standard-cell area holds at most about 40 groups, while a square
       grid that keeps every cell within 200 um needs about 2%.
     - serious
     - The area cap holds. The groups go on the pin-channel centre lines,
       at the crossing channels, on a staggered grid and at the open points
       farthest from any group, and the distance reached is measured and
       listed.
     - the spare report on the release layout: 1.34% of the standard-cell
       area, largest distance 260.9 um from a register and 365.9 um from
       a logic cell outside the bus fences
   * - 31
     - A plain grid leaves one pin channel of each column without a group
       and puts groups in the EXCLUSIVE bus fences and the bus's
       blockages.
     - serious
     - Three groups on the centre line of each pin channel, one at the inner
       mouth of each crossing channel, and grid and fill points only where
       a group's footprint clears the SRAMs with their halos, the fences and
       the blockages.
     - sign-off's placement check, and the spare report's places and
       distances
   * - 32
     - Synthesis folds each tie cell's constant into the APB read
       multiplexer and drops the unread cell of each pair, while the bench,
       equiv and rtl still pass.
     - serious
     - Both cells of every pair and their nets are dont_touch in synthesis
       and from the floorplan on, and each pair is placed FIXED beside the
       gate that reads it. The spare report reads the final netlist.
     - the spare report on the final netlist (eight pairs, value 0x01), and
       its fault run, which plants a folded pair
   * - 33
     - The carried-over aims had no room for a new placement around fixed
       groups.
     - serious
     - Aims with stated room: spread 0.29 ns, hold cells 530 with 90 on
       SRAM inputs, power outside the SRAMs 58.8 mW, clock power 8.4 mW.
     - ``make count`` on the release layout
   * - 34
     - The IR run's current file gives no widths and gives a via array as
       one figure, Metal2 to Metal4 carry no grid wire, and the SRAM
       connections carry 43% of the power.
     - minor
     - Widths and cut counts come from the DEF. A layer fails only if it
       carries current and has no LEF limit. The SRAM connections are
       judged and reported apart.
     - ``make em`` and ``make em-faults``
   * - 35
     - A leaf that drives eight loads cannot take a spare flop, and a
       metal-only change cannot add a delay cell or a diode.
     - minor
     - The spare report names each group's nearest leaf with a free slot,
       and each group holds a hold delay cell and an antenna diode.
     - the spare report
   * - 36
     - The test notes said that every flop is a scan flop, and the
       equivalence check had not been run on a netlist with spares.
     - minor
     - The integration notes list the unscanned spare flops and their tied
       pins. The equivalence proof and sign-off's equiv, rtl, structure
       and gatesim checks were run on the placed netlist with spares.
     - ``make ci-equivalence`` and the early sign-off run of run record
       r25

7 Release 1.3.1 review
======================

The plan of release 1.3.1, a functional change of the APB register block in
metal alone on the layout of release 1.3, was read against the
requirements, the release 1.3 sources and records, and the sign-off
command's text on frozen layouts and ECOs. Its findings follow the
numbering above.

.. list-table:: Release 1.3.1 review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - A change made in place in the RTL and bench makes ``make signoff``
       lay out the new RTL from scratch, and a base rebuilt from history
       would fail the new bench. With no fingerprint, the frozen check
       compares with whatever the rebuild gives.
     - serious
     - Release 1.3's RTL, bench, flow and sign-off configuration stay as
       they are. The change is a stage on the rebuilt database, its RTL and
       bench changes are patches in ``eco/`` applied to a copy, and it has
       its own configuration. A committed fingerprint of release 1.3's
       final layout is checked before the change runs.
     - Two clean builds agree with the fingerprint, and
       ``make eco-base-faults`` shows a moved cell refused
   * - 38
     - A patch taken as the difference of two synthesis runs maps the
       read cone again with new cells and names, and a copied cone adds
       cells, which a metal-only change cannot.
     - serious
     - The gate patch is written against the final netlist, tapping its
       nets by function, and counted against the group's cells. The
       resynthesised netlist is only the reference of ``equiv``.
     - ``equiv`` and ``rtl`` on the changed layout, and zero cells added
       in the frozen check
   * - 39
     - Most ``apb_clk`` registers sit below clock gates, and a leaf next to
       a group may belong to ``core_clk``, so a flag could miss its set or
       cross domains. A reset leaf with eight loads takes no ninth.
     - serious
     - The spare report lists the ungated ``apb_clk`` leaves and the APB
       reset leaves with fewer than eight loads near the register block,
       with their transitions before and after the added pin and wire. The
       stage picks its leaves by the same rules.
     - The tap list in the record, sign-off's electrical check and the
       clock transition figure
   * - 40
     - Routing the touched nets again on Metal1 to Metal3 deletes their
       upper-layer wires, and the router moves neighbours too.
     - serious
     - No signal net of the design is routed again. Each new connection is
       a branch from an existing pin, routed in a scratch layout where
       every other wire is a blockage, and spliced back. Only the dead
       ends that led to a freed pin are removed, on Metal1 to Metal3.
     - ``[frozen]`` on Via3 to TopMetal1
   * - 41
     - The new register keeps its spare name, every scan script skips that
       prefix, and an unscanned flag leaves its gates untested.
     - serious
     - The stage writes the list of used spares, which the scan check,
       the chain trace and the spare report read. The flag is stitched
       into the ``apb_clk`` chain between two flops of one leaf.
     - ``make scan-sim`` on the changed layout, with 426 flops on chain 8
   * - 42
     - A pattern such as ``spare*`` under ``frozen.except`` would excuse
       moved or removed spares on every frozen item.
     - minor
     - The flag's instance is named alone, with its reason.
     - ``eco/tnr.toml``
   * - 43
     - The spare report fails every used group and any revision but 0x01.
     - minor
     - It reads the list of used spares and the change's revision value.
     - ``make spares`` with ``SPARES_USED`` and ``SPARES_REVISION=0x02``
   * - 44
     - The base is a full routed build, so CI's time must hold it with the
       change.
     - minor
     - CI builds the base once, in its layout part, and runs the change and
       its checks on it.
     - ``make ci-eco``

8 Release 1.4 review
====================

The findings below were found on release 1.3.1 and are fixed in release
1.4.

.. list-table:: Release 1.4 review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - A slave that waits for ``out_tvalid`` before it raises
       ``out_tready`` froze the pipeline for one cycle on every beat, which
       gave 40 cycles per block. The skid requested the hold for any beat
       that would wait, so its second entry was never used.
     - serious
     - The hold is requested only when both skid entries will be full after
       the cycle.
     - ``ready_follows_valid`` (fails above 32 cycles per block); the
       overflow proof of section 13.3
   * - 46
     - At a row end with no next current block, the last block's fetch
       freed one column, and the feeds stopped after 112 beats of the next
       row until its first block came. That block then waited about 96
       cycles longer for its columns.
     - minor
     - Each writer keeps the column of its latest row-start marker. Once
       both feeds have started a row in the column after an odd block's
       window, the block's fetch frees all four columns.
     - ``row_end_release`` (each feed takes 256 beats of the new row); the
       load-point proof with the feed row rule
   * - 47
     - The core was derived again from the release 1.2 netlist and held at
       4391 sites, 2.4 um narrower than the outline frozen at RTL freeze.
     - serious
     - The core is held at 349 rows of 4396 sites.
     - ``die_area_um2`` and ``core_area_um2`` goals of sign-off

9 Test review after release 1.4
===============================

Finding 48 was found on release 1.4 by sign-off's mutants check and is
fixed in the testbench of commit 7704a4c. Finding 49 was found on commit
2e4e081 with a one-line fault planted in the RTL, and commit 4cb3cdc adds
the check that catches it. The RTL and layout are unchanged.

.. list-table:: Test review after release 1.4
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - A writer whose row-start flag, once set, is no longer dropped seven
       columns on (sign-off's mutant 96) passed the testbench. The flag
       matters only where a feed's marker column of the row before equals
       the next row's start in the 5-bit column count, which needs rows of
       32 feed columns, and the late-feed phases of ``row_end_release`` ran
       on rows of 128 and required only that the early feed run past the
       first column.
     - minor
     - The late-feed phases run on rows of 128 and of 464 samples, and fail
       unless the early feed stops at 112 beats with ``tready`` low until
       the late feed's marker.
     - ``row_end_release``; sign-off's mutants check (20 of 20 control
       mutants caught)
   * - 49
     - An RTL without its tie of ``scan_out`` to 0 passed every test in CI.
       In the four-state simulator such an RTL drives X on all nine chain
       outputs, but no run read the port.
     - minor
     - ``make tie-sim`` runs the RTL in the four-state simulator through
       both resets, operation, shift and capture in test mode and fails
       unless ``scan_out`` is 0 before every edge of either clock. It is a
       bench of the RTL alone: sign-off's bench runs also serve the
       gate-level runs, where the stitched chains drive ``scan_out``.
     - ``make tie-sim`` and ``tie-sim-faults`` in CI; sign-off's planted
       fault ``scan_out_undriven``
