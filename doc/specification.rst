.. ----------------------------------------------------------------------------
.. specification.rst  Onyxgrain-TNR block specification
.. ----------------------------------------------------------------------------

============================
Onyxgrain-TNR specification
============================

1 Design
========

Onyxgrain-TNR is the multi-hypothesis temporal noise reducer of a broadcast
encoder pre-processor. For every current 8x8 block it scores 3L candidate
positions around a motion vector in each of two references, the forward and
the long-term one. It keeps the candidate with the lowest sum of absolute
differences (SAD) in each reference, reads both winning blocks again and
blends them into the current block with weights that depend on the local
difference.

The block is one flat hard macro on IHP SG13G2, named ``tnr``. It runs from a
142 MHz core clock and a 50 MHz APB clock and holds eight
RM_IHPSG13_2P_256x32_c2_bm_bist two-port SRAMs, four for each reference's
search window. One block leaves every 32 core cycles, which is 284 Msample/s
against the 249 Msample/s of 1080p60 4:2:2.

L is the number of scoring lanes per reference. It is the package parameter
``LANES`` of the RTL, with a range of 4 to 6. The ports and registers are
given in the interface specification.

2 Processing
============

2.1 Search window
-----------------

Block b of a row lies at samples 8b to 8b+7. It lies in feed column
kb = floor(b/2) + 2, and its search window is columns kb-2 to kb+1 of the
current row, 64 samples by 48 lines, for each reference. In window
coordinates the block's top-left sample is at x0 = 32 + 8(b mod 2) and
y0 = 20. W(l, s) below is the window sample at line l and sample s, which is
sample s mod 16 of line l of column kb-2+floor(s/16).

2.2 Vector clamp
----------------

Every read must stay inside the block's own window, so the vectors of the
sideband are clamped per reference before use. With h = floor(L/2):

.. table:: Clamped vector ranges

   ============== ===================================== ===================== =====================
   Component      Range                                 L = 5, b even         L = 5, b odd
   ============== ===================================== ===================== =====================
   vy             -19 to +19                            -19 to +19            -19 to +19
   vx             h - x0 to 56 - x0 - (L - 1 - h)       -30 to +22            -38 to +14
   ============== ===================================== ===================== =====================

A component beyond its range takes the nearer end of the range.

2.3 Scoring
-----------

Candidate (dy, j) has dy in {-1, 0, +1} and lane j in 0 to L-1, with the
horizontal offset dx = j - h. Its top-left window sample is
X = x0 + vx + dx, Y = y0 + vy + dy, with the clamped vector, and its score is

   SAD(dy, j) = sum over r, c in 0..7 of abs(C(r, c) - W(Y + r, X + c))

where C is the current block. The raster index of a candidate is
(dy + 1) * L + j. Each reference keeps the candidate with the lowest SAD, and
of equal SADs the one with the lowest raster index. The winning block
P(r, c) = W(Y* + r, X* + c) is the prediction of that reference.

2.4 Blend
---------

Each output sample is formed from the current sample C, the forward
prediction F and the long-term prediction T at the same place, with the
settings of section 2.5. The steps are given in the table below, where >> is
an arithmetic shift (it rounds toward minus infinity).

.. table:: Blend steps

   ==================== ==========================================================
   Step                 Value
   ==================== ==========================================================
   differences          rf = F - C, rt = T - C
   table indexes        if = min(15, (abs(rf) * k) >> 8),
                        it = min(15, (abs(rt) * k) >> 8)
   weights              wf = FWD_WEIGHT[if], wt = LTR_WEIGHT[it]
   output               clip(C + ((wf * rf + wt * rt + 32) >> 6), 0, 255)
   ==================== ==========================================================

Weights are 0 to 32, so the sum never leaves 0 to 255 and the clip does not
act. It is built as the formula states. The output keeps the position, order
and sideband flags of its current block.

2.5 Settings
------------

The settings are the 8-bit noise setting k and the two weight tables of 16
entries each. All blocks of a frame use one set. A set takes effect with the
first block of a frame, as the interface specification states for commits
and for the reload after a core reset. The defaults are k = 64,
FWD_WEIGHT[n] = max(16 - 2n, 0) and LTR_WEIGHT[n] = max(12 - 2n, 0).

3 Throughput
============

The work of a block is spread over a 32-cycle slot, so the sustained rate is
one 8x8 block per 32 cycles, or 284 Msample/s at 142 MHz. After the last
block of a row the sequencer runs one slot with a fetch alone, and the first
block of the next row waits until columns 0 to 3 of that row are written.
Over a row of 1920 samples the rate must stay at 249 Msample/s or more, with
both feeds always ready and an output slave that is always ready or raises
``out_tready`` only after ``out_tvalid``.

Over a row the overhead is one fetch-only slot and the writing of columns 1
to 3 of the next row (144 beats), whose words are freed by that fetch. The
table gives the rates that follow at 142 MHz with the feeds always ready and
either kind of output slave, since neither sets the hold (section 7). They are estimates, and the testbench's workload run measures
the real figure.

.. table:: Sustained rate by row width

   ============ ====== ============================== ================
   Row width    Blocks Cycles per block row           Rate (Msample/s)
   ============ ====== ============================== ================
   1920         240    241 x 32 + 144 = 7856          277.6
   960          120    121 x 32 + 144 = 4016          271.6
   ============ ====== ============================== ================

4 Clocks and modes
==================

The two clocks are asynchronous to each other. Every path between them is
bounded by a maximum delay that ignores clock latency, and has no hold check.

.. table:: Clocks

   ============ ============ ============ ===================== ==================
   Clock        Mode func    Mode shift   Setup uncertainty     Hold uncertainty
   ============ ============ ============ ===================== ==================
   ``core_clk`` 7.042 ns     20 ns        0.2113 ns (3%), 0.6   0.05 ns
   ``apb_clk``  20 ns        20 ns        0.6 ns                0.05 ns
   ============ ============ ============ ===================== ==================

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and mode ``shift`` holds
both at 1. Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV
derates, and hold also at the fast corner. The port budgets below hold in both
modes as absolute delays, counted from the mean clock arrival at the
registers.

.. table:: Port budgets

   ======================== ============== ===============
   Interface                Input (ns)     Output (ns)
   ======================== ============== ===============
   window feeds             3.8            2.8
   current blocks           2.8            2.8
   output                   2.8            2.8
   crossing bus             3.5            3.5
   APB                      9.0            9.0
   test and other ports     2.8            2.8
   ======================== ============== ===============

5 Architecture
==============

5.1 Units
---------

Each unit is one module. The table lists them with their copies at L lanes.

.. table:: Units

   ==================== ====== ========================================================
   Module               Copies Function
   ==================== ====== ========================================================
   ``cur_store``        1      receives current blocks, holds four, broadcasts one line
                               a cycle to the lanes and two samples a cycle to the blend
   ``win_writer``       2      receives a feed and writes SRAM port A in ring order
   ``win_reader``       2      issues port B reads, registers and aligns read data
   ``sram_2p_256x32``   8      wraps one two-port SRAM and ties its test pins
   ``sad_lane``         2L     eight absolute differences, adder tree, three sums
   ``best_select``      2      lowest SAD over 3L candidates, lowest raster index on ties
   ``fetch_store``      2      holds the winning block of each reference
   ``blend``            1      weight lookup and weighted sum, two samples a cycle
   ``out_skid``         1      packs eight samples a beat into a two-entry skid
   ``hold_ctrl``        1      registered output ready and its regional copies
   ``block_seq``        1      slot schedule, row and frame starts, drain, resync
   ``apb_regs``         1      APB slave, programmable registers, shadow, request
   ``settings_sync``    1      active settings and acknowledge
   ``xbus_pipe``        1      two register stages of the crossing bus
   ``clock_gate``       many   wraps the kit's gate with test enable (sg13g2_slgcp_1)
   ``sync_2ff``         many   two-flop synchronizer
   ``reset_sync``       2+1    reset synchronizer with test bypass
   ==================== ====== ========================================================

5.2 Slot schedule
-----------------

Each reference's read port follows one 32-cycle schedule in every slot,
whatever L is. Block b is scored in slot b, and the winner of block b-1 is
fetched in the same slot.

.. table:: Read port schedule

   ============ ==================================================
   Cycles       Read
   ============ ==================================================
   0 to 7       block b, vertical offset -1, lines 0 to 7
   8 to 15      block b, vertical offset 0
   16 to 23     winner of block b-1, lines 0 to 7
   24 to 31     block b, vertical offset +1
   ============ ==================================================

The winner of a block is known about seven cycles after its last scoring
read, so its fetch falls in the next slot. The blend of that block then runs
for 32 cycles behind the fetch and gives one output beat every four cycles.
When the next block cannot start, because it has not arrived or because the
row has ended, the sequencer runs a slot with the fetch alone. After the
last block of a row this slot is always run, so the last block of a frame
never waits for the next frame.

5.3 Read pipeline
-----------------

The SRAM's clock-to-output is 5.25 to 5.40 ns at the slow corner, so its read
data goes straight into a register beside its pins.

.. table:: Read pipeline stages

   ======= ====================================================================
   Stage   Register
   ======= ====================================================================
   R0      SRAM address and read enable
   R1      SRAM read data, 32 bits per SRAM, beside the SRAM pins
   R2      aligned 16-sample word (group rotation, then a shift of 0 to 3)
   L1      eight absolute differences per lane
   L2      two partial sums per lane
   L3      three accumulators per lane, one per vertical offset
   C1, C2  best select
   ======= ====================================================================

The current line is registered once per reference before it fans out to that
reference's L lanes.

6 Window storage
================

Each reference keeps its window in four SRAMs. A line of a column holds four
groups of four samples, and group g goes to SRAM g mod 4. A read of 16
contiguous samples that starts on a group boundary touches each SRAM once, at
up to two word addresses, and R2 rotates the four words into order. Only the
SRAMs whose groups a read needs are enabled, so every read stays inside the
clamped window.

The columns form a ring of 256 words. Writer and reader share one column
count c that runs freely across rows, and line l of column c lies at word
(48c + l) mod 256 of the four SRAMs. Five columns take 240 words. The first 16
lines of a new column therefore land in words that the column six places
back has already left, and its other 32 lines overwrite the column five
places back.

Column k of a row is first read in slot 2k-6, and the column five places
back is last read by the fetch in cycles 16 to 23 of slot 2k-8. A column is
released when port B actually performs the read of its last fetch line, in
cycle 24. A hold starts only in the cycle after a beat fills the skid,
which is never cycle 24 (section 13.3), so that read never waits in R0.
This leaves 40 cycles for the last 32 lines of each column. The registered
``tready`` takes one of them, which gives the feed rule of the interface
specification (39 cycles). A late column holds the scoring of the block
that needs it.

The fetch of a row's last block releases all four of its columns once the
next current block shows a row start, or once both feeds have started a row
in the column after the block's window. A feed's row-start marker comes only
after the last column of a row, so at a row end the feeds fill the ring with
the next row while the current input waits. At a row start the first block
waits until columns 0 to 3 of the new row are written.

7 Output stall
==============

``out_tready`` is registered at the port by the hold registers themselves.
The hold is set when ``out_tready`` is low and both skid entries will be full
after the current cycle. It freezes every pipeline register, every SRAM read (port B
enables low), the weight lookups, the sequencer and the output packer in the
next cycle, so no enable is more than one register stage from the port. The
current-store input, the window writers, the crossing bus and APB keep running.
A beat pushed into the empty skid sets no hold, so a slave that raises
TREADY only after TVALID takes every beat without a stall. The SRAM output keeps its last read while no read is
issued, so the R1 registers freeze with the rest.

The hold drives thousands of enables across the outline, most of them
clock-gate enables. It is registered in four copies, each loaded straight from
the port logic and placed in the region that it drives: the forward column,
the long-term column, the centre lanes, and the blend with the output. The
copies are kept apart in synthesis. After a first global placement each copy
is moved to the centroid of the enables that it drives, or to the nearest
spot two rows clear of the SRAM keep-outs and the crossing-channel
blockages, and the placement is run again around the four copies. The
placer alone put all four by the south edge, up to 700 um from their
enables.

The hold stays set while both entries are full and the port is low, and no
beat is pushed under it, so the skid never overflows. The RTL asserts this,
and section 13.3 proves it.

8 Resets
========

Each reset is asserted asynchronously and released through a two-stage
reset synchronizer of its own domain. The minimum lengths, the effect of each
reset alone and of both together, and the resync of the inputs after a core
reset are given in the interface specification, section 7. The four-cycle
minimum covers the two synchronizer stages, the clearing of every
handshake register that the domain owns, and one cycle of margin.

The settings cross in three copies: the programmable registers, the shadow
and the core's active set. A commit copies the registers into the shadow,
which then stays unchanged while the request is high. The core loads its
active set from the shadow under a four-phase request and acknowledge, each
through a two-flop synchronizer. The request passes one more flop after its
synchronizer to keep the handshake off the blend's enable path. The blend
reads k one stage before the weight tables, so k is loaded one cycle ahead of
the tables, and the first pair of a frame meets a whole set. The shadow data has no reset. Only its valid
flag is cleared, and only while both resets are asserted together, so a
short overlap of the two resets can never leave a partly cleared set. A reload
while the flag is clear delivers the defaults.

A core reset sets a reload request, which crosses to the APB domain and is
answered by an ordinary request. The reloaded set takes effect at once, and
the sequencer starts no block until it has landed. The four-phase handshake
returns to idle when either side is reset alone. The crossing-bus stages
have no reset and follow their input in every cycle.

Each synchronized reset reaches its registers through a buffer tree of its
own behind the test bypass, built like a clock tree. The loads (647 core and
220 APB reset pins; the other reset pins are tied) are split in halves across
the longer side until each group holds at most eight, with a buffer at the
middle of each group, and a root buffer stands beside the bypass. Every core
register is four buffers from the bypass and every APB register three, and
later repair keeps the trees as built.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle of 1.6:1, wider east to west, sized for a starting
utilization of 53%. Utilization is the standard-cell area of the netlist
after scan replacement plus the SRAM area, over the core area. The table
derives the core from the synthesized netlist of the run recorded as r04.

.. table:: Outline derivation

   ================================== ==========================================
   Quantity                           Value
   ================================== ==========================================
   SRAMs                              8 x 702.83 x 136.97 um = 770,133 um2
   cells after scan replacement       704,457 um2 (29,253 cells, 7,712 flops)
   core area at 53%                   (704,457 + 770,133) / 0.53 = 2,782,245 um2
   core at 1.6:1                      2110.08 x 1319.22 um (349 rows, 4396 sites)
   utilization as built               52.97%
   margins to the die                 19.2 um east and west, 7.56 um north and south
   ================================== ==========================================

The core is held at these 349 rows of 4396 sites, a die of 2148.48 x
1334.34 um, so that a change of the netlist keeps the outline and the pins.
The utilization of each release's netlist is given in the release history.

9.2 SRAM columns
----------------

The SRAMs stand in two columns of four strips along the north edge, the
forward column at the west side and the long-term column at the east side.
Every SRAM pin lies on its lower edge in R0, so each column is built from two
facing pairs with a pin channel between them.

.. table:: Column from the north edge

   ================= ================================ ============
   Strip             Contents                         Height (um)
   ================= ================================ ============
   S0                SRAM, R0, pins down              136.97
   pin channel A     registers of S0 and S1           100
   S1                SRAM, MX, pins up                136.97
   crossing channel  crossing bus and its stages      150
   S2                SRAM, R0, pins down              136.97
   pin channel B     registers of S2 and S3           100
   S3                SRAM, MX, pins up                136.97
   ================= ================================ ============

Each column is 702.83 um wide, which leaves 704.42 um between them for the
alignment logic and the lanes, and about 420 um below them for the current
store (west), the blend and the output skid (east), and the sequencer and APB
registers (middle). Each SRAM has an 8 um placement keep-out. The two
crossing-bus stages are fenced at the west and east mouths of the crossing
channels, and the rest of those channels is kept free of cells, so that the
bus and the lanes' wires can pass.

9.3 Pins
--------

Pins are placed by edge and interface. The crossing bus has 145 pins on each
side, on Metal3 at two-track spacing (0.84 um), which take 121.8 um of the
150 um crossing channel.

.. table:: Pins by edge

   ====== ================================================================ ======
   Edge   Interfaces                                                       Pins
   ====== ================================================================ ======
   North  forward feed (west half of the centre), long-term feed (east)    272
   West   current blocks, crossing-bus entry (at the crossing channel)     250
   East   output, crossing-bus exit (at the crossing channel)              214
   South  APB, clocks, resets, test                                        105
   ====== ================================================================ ======

9.4 Spare cells
---------------

Spare cells let a later release make a functional change in metal alone,
with the base layers frozen. They stand in 34 groups of 22 cells, inserted
after scan replacement and before global placement, placed FIXED and
dont_touch, and named ``spare_NN_ROLE``. Each group holds the most used cell
of each function in release 1.2, a hold delay cell and an antenna diode, so
that a metal-only change can mend its own hold and antenna misses.

.. table:: Cells of one spare group

   ====================== ======================== ====== ==============================
   Role                   Cell                     Count  Inputs
   ====================== ======================== ====== ==============================
   reset flop, scan type  ``sg13g2_sdfrbpq_1``     2      ``RESET_B`` high, the rest low
   clock gate             ``sg13g2_slgcp_1``       1      low
   multiplexer            ``sg13g2_mux2_1``        1      low
   NAND2                  ``sg13g2_nand2_1``       2      low
   NOR2                   ``sg13g2_nor2_1``        2      low
   inverter               ``sg13g2_inv_1``         2      low
   AOI21                  ``sg13g2_a21oi_1``       1      low
   OAI21                  ``sg13g2_o21ai_1``       1      low
   XOR2                   ``sg13g2_xor2_1``        1      low
   buffer                 ``sg13g2_buf_1``         1      low
   hold delay cell        ``sg13g2_dlygate4sd3_1`` 1      low
   antenna diode          ``sg13g2_antennanp``     1      open
   tie-low                ``sg13g2_tielo``         5      none
   tie-high               ``sg13g2_tiehi``         1      none
   ====================== ======================== ====== ==============================

Every input is tied to the level that keeps its cell inert, at most eight
pins to a tie cell, since the fanout limit of 8 holds for tie nets too. The
clock pins of the spare flops and the clock gate are tied low, so the spares
take no clock power and stay off the tree. Outputs are open. A group is
321 um2 in three rows, 33 x 11.3 um. The spares are left out of the scan
chains, the clock tree, the repair, the size-down and the ECO's resizing,
and every script that walks scan flops skips them by name.

The groups take 1.4% of release 1.2's standard-cell area of 802,186 um2,
inside a budget of 1 to 1.5%. Three groups stand on the centre line of each
pin channel, one at the inner mouth of each crossing channel, outside the
bus fences and blockages, and the rest on a staggered grid over the open
area and at the open points farthest from any group. Of the grid pitches
from 360 to 520 um and their offsets, the one that leaves the smallest
largest distance from the open area to a group is taken. The aim of 200 um
from any register or logic cell to a group cannot be met within the area
cap, and the distance reached is reported by ``make spares``.

9.5 Revision field
------------------

The revision byte of the ``ID`` register (0x02) is driven by eight pairs of
a tie-high and a tie-low cell (``u_apb_regs.u_revision``), and each bit is
read from one cell of its pair. Both cells of every pair and their nets are
dont_touch in synthesis and in every stage, and each pair is placed FIXED
beside the gate of the APB read multiplexer that reads it, so that a later
release changes the revision by moving that one connection in metal.

10 Power grid
=============

Cell rails are on Metal1. The block's power pins are TopMetal1 straps of VDD
and VSS, which feed the rails through via stacks. Metal5 straps cross every
SRAM and join its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
Signals route on Metal1 to Metal5 and never above. TopMetal2 is left to the
chip. The static IR drop must stay within 3% of the supply on each rail,
fed at the TopMetal1 pins.

11 Clock tree, clock gating and scan
====================================

Both clock pins are on the south edge. The ``core_clk`` tree is built by
the project's own script from the floorplan and the placed clock gates, and
the IHP fanout limit of 8 applies to every level. The registers lie in ten
regions: the three strips of each SRAM column (pin channel A, the crossing
channel and pin channel B), the lanes between the columns, and the current
store, the sequencer and APB registers and the blend and output skid below
them.

.. table:: Levels of the ``core_clk`` tree

   ======== ================================================ =====================
   Level    Cell                                             Cells
   ======== ================================================ =====================
   root     root delay, then the root driver by the pin      up to 3 ``buf_2``,
                                                             ``buf_16``
   trunk    a hub for each group of regions at a third of    ``buf_8``, ``buf_16``
            the way, then a driver for each region at two
            thirds, on the path north and then east or west
   tap      one for each region, at the centre of its sinks  ``buf_4`` to ``buf_16``
   region   two levels of buffers at the centres of their    ``buf_2`` to ``buf_8``
            clusters
   gate     the clock gate at the centre of its registers,   ``sg13g2_slgcp_1``
            or the branch buffer of ungated registers
   mid      inverter near the gate, or a driver beside it    ``inv_2`` to ``inv_8``
            and inverters at the centres of far leaves
   leaf     inverter over at most 8 registers                ``inv_1`` to ``inv_4``
   ======== ================================================ =====================

Every register hangs exactly 9 cells below the root delay, so the stages are
matched by construction. A gate whose registers need more than one mid, or
whose leaves lie far apart, stands one level higher and takes a driver, so
that its registers stay at 9 levels. The two levels above the registers are
inverters, which switch with less internal power than buffers and keep the
clock's sense in pairs. A gate whose registers lie in another region at
least 200 um from the rest, as across an SRAM, gets a copy there for at
least eight of them. The copy shares the gate's inputs, and the final
netlist is proved equal to the synthesized one. Gates are not split to meet
a fan-out, since a gate's clock pin switches in every cycle.

Each driver's cell is the one of its level's list whose load over input
capacitance comes nearest an effort of 10, with the wire counted at
0.173 fF/um. The tree is then trimmed by cell size alone, from the trunk
down to the leaves and twice over: each driver takes the smallest cell that
brings the mean arrival of its registers within 15 ps of the best balance,
towards the median arrival of its clock, and keeps the slow-corner slew at
its loads within 0.21 ns (sign-off allows 150 ps at the typical corner).
Clock nets are held to a transition of 0.21 ns at the slow corner, the limit
of the constraints. The tree sizes up any buffer or inverter whose input or
loads exceed 0.19 ns on placement estimates, before the trim and again after
the SRAM branches, and the ECO does the same to 0.21 ns on the extracted
wires. A size is judged by the worse of its input and its loads, since a
clock gate comes in one size and a large mid below it would slow its output.
The trunk nets take the router's default rule, since at 142 MHz their wire
delay is small against the drivers' and a wider rule would crowd Metal2 to
Metal5 around the pins. The ``apb_clk`` tree is built by the same script as
one region.

The SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner and 0.35 to
0.40 ns at the fast one, far more than a flop's clock-to-output, and the SRAM
read path has about a nanosecond of slack at the slow corner, so a lead
helps both. The hold binds at the fast corner, so the lead is aimed there:
each SRAM clock should lead the earliest register of its inputs by 0.36 ns,
which covers the macro's hold, the hold uncertainty, the 5% derate and the
ECO's margin less a register's clock-to-output (0.30 ns), and the estimates'
error. Each column has its own branch: a buffer in the pin channel for each
SRAM, a branch driver at the column's centre, taken off the trunk at the
latest point that gives the lead. The earliest point is a driver of its own
beside the root driver, ahead of the root delay.

The chip's tree is balanced to the block's reference arrival, and the port
budgets and reset bounds count from it. Up to three buffers ahead of the
root driver bring the mean register arrival to 1.76 ns at the slow corner
on placement estimates, which puts the reference arrival within 0.1 ns of
release 1.1's at both corners.

Register banks are gated by the ``clock_gate`` wrapper around
``sg13g2_slgcp_1``, whose test enable is ``scan_en``. On ``apb_clk`` the
programmable registers run only on an APB write and during the APB reset,
and the shadow only on a commit, since in the workload run their clocks
ran in every cycle while their data changed in almost none. Every flop is
a scan flop, except the 68 spare flops, whose clock, scan enable and scan
data pins are tied low. There are nine chains, eight on ``core_clk`` and one on ``apb_clk``, so
that no chain mixes clocks. Flops are swapped after the floorplan and
stitched by location after global placement. Once the clock tree is built the
chains are stitched again by clock leaf. Neighbours in a chain share a leaf
wherever the counts allow, and a chain passes from one leaf to the next where
the capturing clock does not arrive later than the launching one and both
leaves branch from the tree close together, so that shift hold is met by the
order rather than by delay cells. No chain ends on the first stage of a
synchronizer. In mode ``shift`` the SRAMs are disabled by ``test_mode``.

12 Sizes and budgets
====================

The planned size is about 31,000 standard cells. The locked ``cells`` figure
of the sign-off limits is 62,000, and sign-off allows the synthesized netlist
1.5 times that figure. L was set after the first synthesis to come nearest
the planned size (run records r01 and r02).

.. table:: Sizes

   ============================== ================ =======================
   Figure                         Value            Run
   ============================== ================ =======================
   lanes per reference (L)        5                r02
   cells at synthesis             30,264 (trial)   r02
   cells at synthesis, flow       30,905 (29,253   r04
                                  without buffers)
   registers                      7,712            r04
   ============================== ================ =======================

The constraints of both modes set a maximum transition of 1.4 ns on data
nets, a fifth of the core period, and 0.21 ns on clock nets. Repair at every
stage works to them.

13 Verification and sign-off
============================

13.1 Testbench
--------------

The self-checking testbench checks every output block, data and sideband,
against the reference model, and checks the output protocol, the crossing-bus
latency, the readies during and after each reset and every control output
for unknown values in every cycle. Each run has a watchdog and fails if it
checks no block. The runs are listed below. Sign-off's bench runs
``ready_follows_valid`` after ``rows`` and ``row_end_release`` before
``clamp`` in one simulation each, and ``refused`` after ``registers``.

Every window read is also checked where it is performed. The SRAM model of
the testbench has the kit macro's ports and behaviour and reports each
performed access to a package of the testbench. The testbench follows the
slot cycle and the hold from the ports and from its own count of the output
skid, which the blend fills from cycle 30 of a block's fetch slot once
every four running cycles, and ``out_tvalid`` must match that count in every
cycle. It classifies each read by block,
scoring offset or fetch line, and compares the 32 bits of each enabled SRAM
with the samples that the reference model holds at that word (line l of ring
column c at word 48c + l modulo 256, group g in SRAM g mod 4). A read outside
its block's four window columns, a read during a hold or in reset, and a
read that cannot be classified are errors, and a run fails if it checks no
read of either reference. The same model serves the gate-level runs, so the
check also holds on the netlists.

.. table:: Testbench runs

   ======================== ==============================================================
   Run                      Cases
   ======================== ==============================================================
   ``workload``             three rows of 1920 samples, feeds and output always ready,
                            throughput figure and the activity for power
   ``stalls``               random output ready, a TVALID-first slave, a 200-cycle stall
                            at a frame's last block after a commit, and a stall from the
                            sixth beat of a frame's last block while a commit waits
                            to load, with BUSY read through the stall
   ``backpressure``         gaps on every input, feeds paced at the feed rule
   ``rows``                 two rows of 1920 and two of 960, next row's block waiting
   ``ready_follows_valid``  a row of 1920 with ``out_tready`` equal to ``out_tvalid``, which
                            fails above 32 cycles per block or a row time longer than with
                            the output always ready
   ``row_end_release``      rows of 128 with the current input paused at a row start and
                            both feeds valid, each of which must take 256 beats of the new
                            row before its ``tready`` falls, then the same with each feed
                            in turn held at the row start while the other runs ahead and
                            must stop at 112 beats, on rows of 128 and of 464 (32 feed
                            columns, so that both row starts fall on one value of the
                            5-bit column count)
   ``clamp``                vectors at and beyond every window edge, both references,
                            even and odd blocks
   ``ties``                 content that makes candidates tie
   ``registers``            reset values, read-back, weight saturation, unmapped and
                            read-only accesses, BUSY and refused commits, commits at frame
                            starts and stepped across a frame's first output beat,
                            framing bits, APB transfers set up in reset, cut by a reset
                            and kept in their access phase through it, STATUS after an
                            APB reset
   ``resets`` (two seeds)   each reset alone in a block and in a column, an access in the
                            first ready cycle, both resets together at the minimum
                            length, random start state, resync on row tags near a row end,
                            reload of the committed set, a commit set up after a minimum
                            core reset and done before BUSY rises for the reload, timed
                            by counted clock edges, a core reset while a commit waits
                            and while a beat is offered, an APB reset during the reload
   ``apb_sweep``            an APB reset at each of 63 points of one settings transfer,
                            and a fine pass at other phases around the load
   ``mixed`` (two seeds)    random mixture of the cases above
   ======================== ==============================================================

The RTL also asserts that the output skid never overflows and that no SRAM
read and write meet on one word at one edge.

13.2 Requests that meet
-----------------------

Every meeting of requests for which the interface specification gives the
outcome, or states that the order is free, is aimed at by one testbench run.
That run counts each time the meeting is reached, prints the count as a
``MEETING`` line, and fails if it stays at zero. Each meeting has a planted
fault of the sign-off configuration that the testbench fails, listed by the
name of its patch in ``tests/faults``.

.. list-table:: Meetings, runs and faults
   :header-rows: 1
   :widths: 30 14 30 26

   * - Meeting
     - Run
     - Count
     - Fault
   * - SRAM read and write on one word, one edge (never happens)
     - ``clamp``, ``stalls``
     - reads of the ring column that a waiting feed beat would overwrite
     - ``read_outside_window``, ``feed_beat_into_full_ring``
   * - register write during a settings transfer
     - ``registers``
     - register writes while ``BUSY`` is high
     - ``write_in_transfer_to_shadow``
   * - commit while ``BUSY`` is high
     - ``registers``
     - refused commits
     - ``refused_commit_copies``
   * - commit done before a frame's first input beat
     - ``registers``
     - commits that load with that frame
     - ``commit_request_late``
   * - commit done after the frame's first output beat appears
       (``out_tvalid`` high)
     - ``registers``
     - commits that wait for the next frame
     - ``load_at_any_pair``
   * - commit done between those two beats (either frame)
     - ``registers``
     - commits stepped across the window until one loads with the frame and
       one a cycle later waits
     - ``k_from_late_request``
   * - output stall while a pending commit loads
     - ``stalls``
     - stalls at a frame's last block with the commit waiting to load
     - ``settings_load_in_stall``; the stall at the load point itself
       cannot occur and is proved (section 13.3)
   * - commit after a core reset, before ``BUSY`` rises
     - ``resets``
     - commits completed at the third ``apb_clk`` edge after the core reset
       pin falls
     - ``commit_lost_before_reload``
   * - core reset during a settings transfer
     - ``resets``
     - core resets while a commit waits for the next frame
     - ``write_in_transfer_to_shadow`` (the reloaded set is the committed
       one). No small patch stops the transfer from completing, because the
       request is a level held until the acknowledge and any reload serves it
   * - APB reset during a settings transfer
     - ``apb_sweep``
     - APB resets at each point of one transfer, and a fine pass around the
       load
     - ``shadow_reset_by_apb``
   * - APB reset during the reload after a core reset
     - ``resets``
     - APB resets held across the reload
     - ``blocks_before_reload``
   * - APB reset during an APB transfer
     - ``registers``
     - transfers cut by the reset, and transfers kept in their access phase
     - ``cut_transfer_performed``
   * - APB transfer set up while the APB domain is in reset
     - ``registers``
     - transfers set up in reset
     - ``read_set_up_in_reset_empty``
   * - ``STATUS`` read after an APB reset
     - ``registers``
     - reads from the sixth ``apb_clk`` edge on
     - ``framing_lost_on_apb_reset``
   * - write of 0 to ``CTRL``
     - ``registers``
     - writes of 0
     - ``ctrl_zero_commits``
   * - both resets together at the minimum length
     - ``resets``
     - overlaps of four ``apb_clk`` cycles
     - ``empty_shadow_reloaded``
   * - core reset while ``out_tvalid`` is high
     - ``resets``
     - core resets with a beat offered
     - ``skid_valid_in_reset``
   * - different row tags at the resync
     - ``resets``
     - resyncs with an input behind
     - ``resync_tags_ignored``
   * - back-pressure on the current input
     - ``backpressure``
     - cycles with a current beat waiting
     - ``current_beat_into_full_store``
   * - back-pressure on a feed
     - ``backpressure``
     - cycles with a feed beat waiting
     - ``feed_beat_into_full_ring``
   * - ``out_tready`` low
     - ``stalls``
     - cycles with a beat offered and not taken
     - ``skid_hold_on_push``
   * - crossing bus during a stall
     - ``stalls``
     - crossing-bus checks while the hold is set
     - ``crossing_bus_held_in_stall``
   * - crossing bus during a core reset
     - ``resets``
     - crossing-bus checks while the core is in reset
     - ``xbus_valid_reset``

The runs ``resets`` are also run at two other phases of ``apb_clk`` against
``core_clk`` (``make bench-phases``, phases 0.08 and 0.71 of the APB period
against the 0.37 of the twelve runs), and each still reaches every meeting
that it aims at.

13.3 Checks of the project's own
--------------------------------

The checks below cover targets that the sign-off command does not measure.
Each was seen to fail on a bad input.

.. table:: Project checks

   ================== =============================================================
   Make target        Check
   ================== =============================================================
   ``check``          placed design against the floorplan and scan targets:
                      utilization, aspect ratio, SRAM keep-outs and orientation,
                      pin sides, routing layers, nine clock-pure chains
   ``scan-sim``       shift of two patterns through all nine chains of the final
                      netlist, with a 0 held at every reset synchronizer stage
   ``reset-sim``      the reset runs of the testbench in the four-state simulator,
                      so that no control output is unknown after reset
   ``tie-sim``        the RTL in the four-state simulator through both resets,
                      operation, shift and capture in test mode, with random
                      ``scan_in``: all nine bits of ``scan_out`` 0 before every
                      edge of either clock, as the RTL ties them;
                      ``tie-sim-faults`` runs it on the RTL without the tie
   ``check-routed``   the floorplan check on the routed design
   ``check-xbus``     every crossing-bus bit through exactly two reset-free flops
                      on ``core_clk`` in the final netlist
   ``check-stall``    every pipeline clock gate, SRAM read enable and frozen
                      register one register stage from ``out_tready``, and the
                      place of each hold copy in the placed and final layouts
   ``report-stall``   worst slack and transition of the stall path at the slow
                      and fast corners, with extracted parasitics
   ``count``          hold cells, clock tree cells and levels, insertion delay,
                      reference arrival, port register skew, SRAM clock lead,
                      cell area and power by group, on a placed or final layout;
                      ``count-faults`` plants a database without a tree and
                      missing, cut and empty inputs
   ``correlate``      the ECO's slack against a sign-off run's on the 200 worst
                      endpoints of each check, mode and corner, which fails where
                      the difference exceeds the ECO's margin;
                      ``correlate-faults`` runs it with margins of -1 ns
   ``prove``          the two properties below, proved on the RTL by the model
                      checker; an undecided or bounded result fails
   ``prove-faults``   each proof on a copy of the RTL with a patch that makes its
                      case reachable, which must fail with a trace
   ================== =============================================================

``make signoff`` runs ``correlate``, ``count`` and both fault targets on the
results of the sign-off run.

Two cases of the output stall cannot occur, so no testbench run can reach
them, and each is proved instead. The cover runs of the first proof reach a
beat in the second entry at a low port and a push into the empty skid that
sets no hold. The proofs take the RTL modules as they
are, with every input at the boundary of the proved part left free except
as listed in the table below.

.. table:: Proofs

   ====================== ============================================== ================================ ===============================
   Case                   Property                                       Proved part and method           Faults that break it
   ====================== ============================================== ================================ ===============================
   skid overflow          no beat is pushed into a full skid that gives  blend, skid and hold register;   the hold requested only on the
                          no beat, the count stays within two entries,   property-directed reachability,  push that fills the skid; a beat
                          and the hold is set whenever both are full     complete                         counted as taken without
                                                                                                          ``out_tvalid``
   stall at the load      the hold is never set while a frame's first    sequencer, current store, both   the first block of a row
   point                  pair sits in B1 or B2, nor while the last      window writers and readers,      started without its window
                          fetch line's read waits in R0                  blend, skid, hold registers and  columns; the hold requested
                                                                         settings side; k-induction with  for any beat that waits
                                                                         42 proved invariants
   ====================== ============================================== ================================ ===============================

Both proofs start from a reset, and the reset stays free afterwards. The
load-point proof holds ``scan_en`` low, as mode ``func`` does, and takes the
source rules of the interface specification that a frame's first block is
also the first block of a row (section 2) and that a feed's row-start marker
comes only after the last column of a row (section 3), so a current block
that follows both feeds' start of a row past the last block's window opens a
row. The data inputs of the cut
units (SRAM read data, winners, fetched pairs, shadow settings) are free.
The fault that requests the hold for any waiting beat is found by a bounded
run of the witness inputs with the output pattern left free, since a hold
at the release needs a fetch, which comes only after four window columns.
The first proof also covers the skid overflow assertion of the RTL, and the
second shows that the frame starts only after an empty blend slot, which
is why a stall meets a pending load only at the end of the frame before.

For the hold copies, the core is split into regions at the inner edges of
the two SRAM columns and at the south edge of their lowest SRAMs. Each copy
must lie in the region that section 7 assigns to it. A copy outside it passes
only within 100 um (Manhattan) of the centroid of the enables that it drives,
because the readers' registers spill over the column edges. The bound is the
height of one pin channel.

13.4 Sign-off
-------------

The level ``tnr`` is signed off by the sign-off command with the
configuration of the sign-off folder, which includes the locked limits. The
modes are ``func`` and ``shift``, timed at the slow, typical and fast corners
with extracted parasitics and 5% OCV.

The configuration lists 32 faults that the sign-off command plants in a
copy of the project, each of which must fail a check that passes without
it. Their patches and scripts are in ``tests/faults``. The faults placed at
meetings of requests are given in section 13.2, and the ones below are not
tied to a single meeting or are caught by another check.

.. table:: Planted faults

   ============================== ================================================ ===============
   Fault                          Change                                           Caught by
   ============================== ================================================ ===============
   settings load in a stall       a pending set loads as soon as the hold is set   bench
   commit lost before the reload  a commit before ``BUSY`` rises leaves the        bench
                                  shadow unchanged
   reads outside the window       every window read enables all four SRAMs         bench, at the
                                                                                   window-read
                                                                                   check and the
                                                                                   SRAM collision
                                                                                   assertion
   hold only on a push            the skid asks for the hold only in the cycle     bench, at the
                                  of the push that fills it                        skid model and
                                                                                   the overflow
                                                                                   assertion
   hold copy moved                the forward hold copy placed on a long-term      ``check-stall``
                                  SRAM in the final DEF
   refused-commit flag and        seven faults on the set, clear, reset and        bench
   revision                       status bit of ``COMMIT_REFUSED``, and the
                                  revision 0x01 of release 1.3 in ``ID``
   ``scan_out`` undriven          the tie of ``scan_out`` to 0 removed from the    ``tie-sim``
                                  RTL
   ============================== ================================================ ===============

14 RTL freeze
=============

The RTL is frozen at commit 14334e2, the RTL of the first whole sign-off run
that passed its checks (run r05). The outline is frozen with it, as below.

.. table:: Frozen outline

   ============================== ============================================
   Figure                         Value
   ============================== ============================================
   die                            2148.48 x 1334.34 um, 2,866,803 um2
   core                           2110.08 x 1319.22 um, 2,783,660 um2
   starting utilization           52.97% (704,457 um2 of cells after scan
                                  replacement and 770,133 um2 of SRAMs)
   ============================== ============================================

From the freeze on, a change of the RTL needs a reason from a report, a
review or a failing test, given in its commit.
