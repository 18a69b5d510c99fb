.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------------

===============================
Onyxgrain-TNR integration notes
===============================

The block is delivered as one hard macro, named ``tnr``, with an outline of
2148.48 x 1334.34 um (LEF), the outline frozen at RTL freeze. It holds its
own clock trees, reset synchronizers, scan chains, supply grid and metal
fill, and leaves TopMetal2 to the chip. The figures below are read from the
views that ``make views`` built from the final layout of release 1.4,
unless a section names another source.

1 Hand-off views
================

``make views`` builds the views below from the final layout.

.. table:: Hand-off views

   ========== ================================ ==============================================
   View       Files                            Contents
   ========== ================================ ==============================================
   GDS        ``tnr.gds``                      full layout with metal fill, kit cells and
                                               SRAMs included
   LEF        ``tnr.lef``                      abstract with pins, antenna data, obstructions
                                               and the TopMetal1 supply pins
   Liberty    ``tnr_slow.lib``                 timing model of mode ``func``, slow corner
                                               (1.08 V, 125 C)
   Liberty    ``tnr_fast.lib``                 timing model of mode ``func``, fast corner
                                               (1.32 V, -40 C, SRAM at -55 C)
   Verilog    ``tnr.v``                        final netlist with scan chains and every cell
   Verilog    ``tnr_logic.v``                  the same without decap and fill cells
   SPEF       ``tnr_slow.spef``,               extracted parasitics, one file per corner
              ``tnr_fast.spef``
   SDC        ``tnr_func.sdc``,                constraints of the modes ``func`` and
              ``tnr_shift.sdc``                ``shift``
   ========== ================================ ==============================================

The LEF, both Liberty models and both SDC files are also kept in the
repository under ``views/``, and sign-off compares them with the ones just
built. The timing models are written one corner per session, so that the
fast model never carries the slow corner's clock-to-output.

The models cover mode ``func`` and leave out the items below, which the
chip takes from the other views.

.. table:: Items outside the timing models

   ========================================== ======================================= ==========================================
   Item                                       In the models                           Chip's source
   ========================================== ======================================= ==========================================
   mode ``shift``                             no model                                ``tnr.v``, SPEF and ``tnr_shift.sdc``
   removal at ``core_rst_n``, ``apb_rst_n``   no hold arcs                            none needed, waived (section 5)
   ``scan_en``, ``test_mode``                 no arcs, held at 0 in ``func``          ``tnr_shift.sdc``
   unused APB inputs (section 2)              no arcs, the inputs drive nothing       none needed
   tied APB outputs (section 2)               no arcs, tied low                       none needed
   on-chip variation                          no derate in any arc                    the chip's own 5% derate
   ========================================== ======================================= ==========================================

The block itself is signed off with 5% OCV derates, so the chip must apply
the same 5% to the models.

The model writer leaves out every exception that ends on registers. Its
reset arcs are therefore plain setup and hold checks against the clock edge
at the registers, and they read up to 3.75 ns more slack than the block has.
``make views`` sets these arcs from flat timing of the routed design, at
each corner in its own session, from the same database and SPEF as the
model. For every reset pin and every clock that the pin reaches, the setup
slack under the ``func`` constraints (the maximum delay of section 5) is
taken from the flat design and from the written model in a wrapper. The
model's setup table is then moved by the difference, rounded up to 1 ps so
that the model is never optimistic. The hold arcs of both pins are dropped,
because removal is waived in the constraints. ``core_rst_n`` has arcs
against both clocks, because it also resets the settings shadow, whose
synchronizer runs on ``apb_clk``. The table gives the moves and the setup
slacks, flat and through the model, that the model check (below) reads at
the reset pins.

.. table:: Reset setup arcs

   ============== ============ ======== ================= ======== =================
   Pin            Clock        Slow                       Fast
                               move     slack, flat and   move     slack, flat and
                               (ns)     model (ns)        (ns)     model (ns)
   ============== ============ ======== ================= ======== =================
   ``core_rst_n`` ``core_clk`` +3.746   1.894 and 1.893   +1.542   3.255 and 3.254
   ``core_rst_n`` ``apb_clk``  +3.130   1.660 and 1.660   +1.312   3.163 and 3.163
   ``apb_rst_n``  ``apb_clk``  +2.511   8.827 and 8.826   +1.040   10.119 and 10.118
   ============== ============ ======== ================= ======== =================

The moved arcs hold the reference arrival of the port budgets as well,
because the flat design counts the input delay from it. Timed as plain
setup against the clock pin, with no maximum delay, they read less slack
than the block has, by about the reference arrival and the setup
uncertainty, which errs on the safe side. The arc of ``core_rst_n``
against ``apb_clk`` is a crossing and needs the chip's own bound, as in
``tnr_func.sdc``.

``make check-model`` times every port group through the model in a wrapper
and through the flat routed netlist with its SPEF, one corner per session,
and compares their worst setup and hold slacks with a tolerance of 20 ps.
Each reset pin is compared on its own for every clock that it reaches. In
the wrapper the removal waiver is lifted at the reset pins, so that a hold
arc in the model would show as a check on one side only. The results are
given below.

.. table:: Model check

   ======= ========= ================== ==================
   Corner  Groups    Largest setup      Largest hold
           compared  difference (ps)    difference (ps)
   ======= ========= ================== ==================
   slow    18        5                  3
   fast    18        8                  2
   ======= ========= ================== ==================

2 Pins
======

Every signal pin is a rectangle of 0.20 x 0.72 um that touches the outline,
on Metal2 on the north and south edges and on Metal3 on the west and east
edges. The table gives each group's extent along its edge, with x measured
from the west edge and y from the south edge (LEF).

.. table:: Pins by edge

   ============================= ===== ====== ======= =============================
   Group                         Edge  Layer  Pins    Extent (um)
   ============================= ===== ====== ======= =============================
   ``fwd_``                      N     Metal2 136     x 722.30 to 1062.34
   ``ltr_``                      N     Metal2 136     x 1074.62 to 1426.18
   ``cur_``                      W     Metal3 105     y 70.88 to 423.04
   ``xb_in_``                    W     Metal3 145     y 813.02 to 934.18
   ``out_``                      E     Metal3 69      y 239.72 to 408.76
   ``xb_out_``                   E     Metal3 145     y 813.02 to 934.18
   ``apb_``, functional          S     Metal2 70      x 1414.46 to 1713.22
   ``apb_paddr[1:0]``            S     Metal2 2       x 2.30 to 3.46
   ``apb_pwdata[14,15,22,23]``   S     Metal2 4       x 4.22 to 7.30
   ``apb_pwdata[30,31]``         S     Metal2 2       x 2127.74 to 2128.90
   ``apb_prdata[15,23,31]``      S     Metal2 3       x 1067.90 to 1070.02
   ``core_clk``                  S     Metal2 1       x 1094.78 to 1094.98
   ``apb_clk``                   S     Metal2 1       x 1413.50 to 1413.70
   ``core_rst_n``                S     Metal2 1       x 1400.06 to 1400.26
   ``apb_rst_n``                 S     Metal2 1       x 1408.70 to 1408.90
   ``test_mode``                 S     Metal2 1       x 1171.58 to 1171.78
   ``scan_en``                   S     Metal2 1       x 1037.18 to 1037.38
   ``scan_in``                   S     Metal2 9       x 2129.66 to 2146.18
   ``scan_out``                  S     Metal2 9       x 1070.78 to 1078.66
   ============================= ===== ====== ======= =============================

The edges hold 272 pins on the north, 250 on the west, 214 on the east and
105 on the south. The crossing bus is placed bit for bit at the same height
on both edges, at a pitch of 0.84 um (two Metal3 tracks). The unused APB
inputs (``apb_paddr[1:0]`` and ``apb_pwdata[14,15,22,23,30,31]``) drive
nothing, because addresses are word aligned and bits 6 and 7 of the upper
three bytes belong to no register field. The tied APB outputs
(``apb_prdata[15,23,31]``) are held low, because bit 7 of those bytes is 0 in
every register. These pins are placed away from the functional APB pins.

Releases 1.2 to 1.3.1 were 2.4 um narrower (2146.08 um), and apart from the
crossing bus most pins now lie elsewhere along their edge than in release
1.3.1, so a chip floorplan made for an earlier release must take the outline
and every pin from this LEF.

3 Supply
========

The block's supply pins are its TopMetal1 straps, which run north to south
over the core. TopMetal2 is left free over the whole block for the chip's
grid.

.. table:: TopMetal1 supply straps

   ============================ ==========================================
   Figure                       Value
   ============================ ==========================================
   width                        4.0 um
   pitch per net                60 um, VSS and VDD alternating 30 um apart
   first strap (centre)         VSS at x = 34.2 um, VDD at x = 64.2 um
   straps                       35 of each net
   extent                       y = 6.93 to 1327.41 um at most
   ============================ ==========================================

The sign-off IR run assumes that the chip's TopMetal2 straps run east to
west over the block, 10 um wide at a pitch of 75.6 um per net, VDD and VSS
alternating, with the first VDD strap centred 18.9 um above the south edge
and each VSS strap half a pitch above a VDD strap. The chip must put a
TopVia2 array at every crossing of one of its straps with a TopMetal1 strap
of the same net. The IR run is fed at those crossings alone, which are 630
points on VDD and 595 on VSS.

The static drop measured in each release run is given in the release
history. The chip's own drop down to the TopMetal1 pins adds to it, so the
chip's budget must leave room for both.

4 Clocks
========

``core_clk`` and ``apb_clk`` are asynchronous to each other, and every path
between them inside the block is bounded by a maximum delay. Each clock
drives its own tree inside the block. The table gives the periods, the
insertion delay from the clock pin to its earliest and latest sink (the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the Liberty
models, at an input transition of 0.0966 ns) and the reference arrival at
the registers from which the port budgets are counted (flat timing of the
routed design, with the 5% derates, early and late).

.. table:: Clocks

   ============ ======= ======= ================= ================= ================= =================
   Clock        func    shift   Insertion, slow   Insertion, fast   Reference, slow   Reference, fast
                (ns)    (ns)    (ns)              (ns)              (ns)              (ns)
   ============ ======= ======= ================= ================= ================= =================
   ``core_clk`` 7.042   20      0.823 to 2.136    0.399 to 0.937    1.756 to 2.017    0.721 to 0.854
   ``apb_clk``  20      20      1.202 to 1.417    0.513 to 0.607    1.203 to 1.397    0.495 to 0.581
   ============ ======= ======= ================= ================= ================= =================

The chip's tree is balanced to the reference arrival, so that the port
budgets of section 6 hold as written. Against release 1.3.1 the
``core_clk`` reference arrival is later by up to 0.044 ns and the
``apb_clk`` reference arrival earlier by up to 0.017 ns (slow corner), and
both move by at most 0.017 ns at the fast corner. The insertion delay
rises with the input transition at the clock pin, by 0.28 ns at the slow
corner for a transition of 1.263 ns.

The 16 SRAM clock pins hang on branches of the ``core_clk`` tree that leave
it ahead of the register tree's root delay, so they are its earliest sinks.
Each SRAM's clock leads the earliest register of its inputs by 0.340 to
0.351 ns at the fast corner (0.877 to 0.889 ns at the slow one), with
sign-off's parasitics (``make report-clock``, run r33). The constraints set
a maximum transition of 0.21 ns on clock nets and 1.4 ns on data nets at
the slow corner.

Both trees are built by the project's own script (specification, section
11). The models and SPEF views are written with sign-off's own extraction:
one extraction with the technology LEF's via resistances, its capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one.

5 Resets
========

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer in its own domain, so the domain's
registers first change at the third clock edge after the pin rises. Both
clocks must run during either reset. The lengths below are minimums, from
the interface specification, section 7.

.. table:: Reset lengths

   ============== =============================================================
   Reset          Minimum low time
   ============== =============================================================
   ``core_rst_n`` 4 ``core_clk`` cycles
   ``apb_rst_n``  4 ``apb_clk`` cycles
   both together  4 cycles of each clock, overlapping for at least 4
                  ``apb_clk`` cycles
   ============== =============================================================

At power-up both resets must be asserted together, because only then is the
settings shadow marked empty and the first reload delivers the defaults.
They may be released in either order (interface specification, section 8). A
core reset alone abandons the blocks in flight, and the sources then resume
at any row start with matching row tags. An APB reset alone keeps the video
running with its current settings. The outputs during reset are given in
the interface specification, section 7.

The SDC view bounds each reset pin's spread to every register, through the
synchronizer and its test bypass, by one functional period of its clock
(7.042 ns for ``core_rst_n`` and 20 ns for ``apb_rst_n``), with clock latency
ignored, on top of the input delay of section 6. Removal from the pins is
waived, because release is synchronized inside in functional operation and
the pins stay high in scan shift. The models' setup arcs at the reset pins
give the slack of this bound, and the models carry no hold arcs there
(section 1).

6 Port budgets
==============

Each port is budgeted as an absolute external delay, counted from the
reference arrival of its clock at the registers (section 4). The budgets
below hold in both modes. The share is that of the functional period.

.. table:: Port budgets

   =================================== ============ ========== =========== ===== ======
   Ports                               Clock        Input (ns) Output (ns) Input Output
                                                                           share share
   =================================== ============ ========== =========== ===== ======
   ``fwd_``, ``ltr_``                  ``core_clk`` 3.8        2.8         54%   40%
   ``cur_``                            ``core_clk`` 2.8        2.8         40%   40%
   ``out_``                            ``core_clk`` 2.8        2.8         40%   40%
   ``xb_in_``, ``xb_out_``             ``core_clk`` 3.5        3.5         50%   50%
   ``apb_``                            ``apb_clk``  9.0        9.0         45%   45%
   ``scan_in[7:0]``, ``scan_out[7:0]`` ``core_clk`` 2.8        2.8         40%   40%
   ``scan_in[8]``, ``scan_out[8]``     ``apb_clk``  2.8        2.8         14%   14%
   ``scan_en``, ``test_mode``          both         2.8        none        40%   none
   ``core_rst_n``                      ``core_clk`` 2.8        none        40%   none
   ``apb_rst_n``                       ``apb_clk``  9.0        none        45%   none
   =================================== ============ ========== =========== ===== ======

The minimum external delay is 0 ns on every port. Inputs may therefore
change from the reference arrival on, and outputs hold their previous value
at least until it. The constraints drive every input
through an ``sg13g2_buf_4`` and load every output with 20 fF.

7 Video sources
===============

The three inputs come from independent sources and must keep to these
rules:

- Every block row starts with a marker and a row tag on all three inputs, and
  the tags of one block row are equal. The tag counts block rows modulo 16
  across frames.
- ``cur_tuser[37:32]`` and the feeds' ``tuser`` are driven on the first beat only
  and are 0 on the other beats.
- Each feed delivers 48 beats in every 64 cycles on average, and the last 32
  beats of each column within 39 cycles after ``tready`` rises for them, as
  counted in the interface specification, section 3. A slower feed only
  lowers throughput.

At a row end the feeds may run ahead into the next row while the current
input waits, and the next row's first block waits until columns 0 to 3 of
that row are written.

The output may be back-pressured freely. Its slave may wait for
``out_tvalid`` before it raises ``out_tready``, and it then takes every beat
without a stall.

8 Programming
=============

Settings are written to the programmable registers and then committed. A
driver writes ``NOISE_K`` and the eight weight registers and then writes
0x3 to ``CTRL``, which commits and clears ``STATUS.COMMIT_REFUSED``. A
commit while ``BUSY`` is high is refused. It completes with ``apb_pslverr``
high and sets ``COMMIT_REFUSED``, so a driver that never sees
``apb_pslverr`` reads ``STATUS`` after the write. After a refused commit the
driver waits for ``BUSY`` to read low and writes ``CTRL`` again. The new
settings take effect with the next frame. No register write disturbs the
video. The register map is that of revision 0x02 (``ID`` reads 0x544E5202),
given in the interface specification, section 6.1.

9 Crossing bus
==============

The crossing bus of a neighbouring block enters on the west edge at the
height of the crossing channels and leaves on the east edge at the same
heights, two ``core_clk`` cycles later. Its stages have no reset and run
during a core reset, so a credited write is never dropped. In ``tnr.v``
every one of the 145 bits passes exactly two flops on ``core_clk`` without
reset (``make check-xbus``). The bus owner's paths to the entry and from the
exit get the 3.5 ns of section 6.

10 Test
=======

Every functional flop is a scan flop, and each chain runs on one clock. The
chain lengths below are from the floorplan check of the final DEF
(``make check-routed``), 7,726 flops in all.

.. table:: Scan chains

   ========== ============ =======
   Chains     Clock        Flops
   ========== ============ =======
   0, 2, 4, 6 ``core_clk`` 912 each
   1, 3, 5, 7 ``core_clk`` 913 each
   8          ``apb_clk``  426
   ========== ============ =======

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` selects shift
and also opens every clock gate. Shift runs at 20 ns on both clocks with
``scan_en`` and ``test_mode`` high and both reset pins high. A high
``test_mode`` makes each reset synchronizer pass its pin straight through and
keeps both ports of every SRAM idle. In functional use ``scan_en`` and
``test_mode`` must be tied low.

The 68 spare flops of section 14 are on no chain. Their ``CLK``, ``SCE``,
``SCD`` and ``D`` pins are tied low and their ``RESET_B`` high, so they hold
0 and neither shift nor capture. The spare clock gates have ``CLK``, ``GATE``
and ``SCE`` tied low. A metal-only change that puts a spare flop into use
must stitch it into a chain, or list it as unscanned.

The SRAMs are not tested through the chains. The SRAM macro has a BIST port,
but every BIST input is tied inactive inside the block and no pin reaches
it, so the SRAMs have no test access from the chip.

11 Fill and density
===================

The block's GDS holds metal fill on Metal1 to TopMetal1, laid with the
layout's fill rules after the ECO stage. The fill is kept off the SRAMs on
Metal1 to Metal4 and stays inside the core, out of the die margin. Decap
cells fill the rows and bring Activ to the kit's minimum. TopMetal2 is
empty, so the chip must fill it to its global minimum of 25%. The table
gives the kit's global density limits and the block's density, as measured
on the release 1.4 layout by the kit's density deck in sign-off's DRC check
(run r33).

.. table:: Density per layer

   ============ =========== =========== ==========
   Layer        Minimum (%) Maximum (%) Block (%)
   ============ =========== =========== ==========
   Activ        35          55          38.59
   GatPoly      15          none        24.24
   Metal1       35          60          40.90
   Metal2       35          60          37.14
   Metal3       35          60          35.94
   Metal4       35          60          42.12
   Metal5       35          60          45.84
   TopMetal1    25          70          37.73
   TopMetal2    25          70          0.00
   ============ =========== =========== ==========

12 Antenna data
===============

Every signal pin of the LEF carries the antenna area of the cells it
reaches, so the chip's antenna check can account for the block. The areas
are summed over the cell pins on the pin's net, and a net with several
ports shares them equally among those ports.

.. table:: Antenna areas by pin

   ============================== ==================== ========================
   Pins                           Keyword              Area (um2)
   ============================== ==================== ========================
   inputs, 574                    ``ANTENNAGATEAREA``  0.1092 to 1.664
   outputs, 256                   ``ANTENNADIFFAREA``  0.7086 each
   unused inputs, 8               ``ANTENNAGATEAREA``  0
   ``apb_prdata[15,23,31]``       ``ANTENNADIFFAREA``  0.0997 each
   ============================== ==================== ========================

The largest gate areas are on ``core_clk`` (1.664 um2) and ``scan_en``
(1.4508 um2). The three tied outputs share one ``sg13g2_tielo``, whose
0.2992 um2 of diffusion is split among them, and the gates of the two
buffers on that net give each of them 0.1205 um2 of gate area too. Every
connected pin also carries the partial metal and cut areas of its wires
inside the block, and every pin that reaches a gate carries the maximum
area ratios of those wires as well.

13 Keep-out
===========

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip
routes over the block on TopMetal2 alone. The block's cells and its fill
stay inside the core, and the die margin (19.2 um on the west and east
edges, 7.56 um on the north and south edges) holds only the pins and their
wires. A chip wire next to the outline needs no more than the kit's layer
spacing to a pin, which is at most 0.6 um on Metal1 to Metal5 (rules M1.f
to M5.f, lines over 10 um wide) and 1.64 um on TopMetal1 (TM1.b).

The chip should keep its standard cells and its own fill 3 um away from
the outline on every side. This covers the largest fill-to-metal spacing of
the layers that the block obstructs (3.0 um on TopMetal1, TM1Fil.c), the
metal fill spacing of Metal1 to Metal5 (0.42 um, MFil.c) and the GatPoly
and Activ fill spacings (1.1 um, GFil.d and AFil.c), and leaves the pins
free for the chip's router. The chip's TopMetal2 straps and TopMetal2 fill
may cross the block freely.

14 Spares and revision
======================

The block holds 34 groups of spare cells in its base layers, for a later
functional change in metal alone (specification, section 9.4). Each group
has two scan reset flops, a clock gate, a multiplexer, two NAND2, two NOR2,
two inverters, an AOI21, an OAI21, an XOR2, a buffer, a hold delay cell and
an antenna diode, with five tie-low and one tie-high cell for their inputs.
The spares take 10,919 um2, 1.34% of the standard-cell area, and are named
``spare_NN_ROLE``. ``make spares`` lists each group with its cells and place
and the nearest ``core_clk`` leaf with a free load slot.

All 34 groups are unused in this release, since the refused-commit flag
of revision 0x02 is an ordinary register of the RTL.

The revision byte of ``ID`` (0x02, read as 0x544E5202) comes from eight tie
pairs, ``u_apb_regs.u_revision.g_bit[i].u_high`` and ``u_low``, each
placed beside the gate that reads it. Bit 1 is read from its tie-high cell
and the other bits from their tie-low cells.

A metal-only change follows these steps.

1. The new RTL is synthesized, and the cones of the changed registers are
   mapped onto spare cells of the nearest groups by hand or script. The
   revision is changed by moving each bit's read connection to the other
   cell of its pair.
2. On the final database, the touched nets are disconnected from their tie
   cells and connected to the new drivers and loads. No cell is added,
   moved or resized, since the base layers are frozen.
3. The touched nets are routed again incrementally, with the wires of the
   other nets left in place, and antenna misses are mended with the spare
   diodes.
4. A spare flop takes its clock from the group's nearest leaf with a free
   slot, as listed by ``make spares``, and hold misses are mended with the
   spare delay cells.
5. Sign-off runs with a ``[frozen]`` table against this release's layout,
   with ``base_layers`` kept, and with the new RTL as the reference of the
   equiv and rtl checks.

15 Electromigration
===================

``make em`` judges every segment and via of ``VDD`` and ``VSS`` in
sign-off's IR run against the DC average current limit of the technology
LEF, with the widths and cut counts of the final DEF, and the currents
scaled to the fast corner. The cut limits are read as milliamperes per cut.
The scale is the measured ratio of the block's supply current at the fast
corner (1.32 V) to that at the typical corner (1.2 V) in the workload,
1.131. The table gives the worst ratio of current to limit per layer, from
the release run r33.

.. table:: Supply grid, worst ratio to the DC limit at the fast corner

   ==================== =========
   Layer                Ratio
   ==================== =========
   Metal1 (cell pins)   0.261
   Via1 to Via3         0.022
   Metal4 (SRAM pins)   0.015
   Via4                 0.033
   Metal5               0.012
   TopVia1              0.016
   TopMetal1            0.004
   ==================== =========

The SRAM connections, judged with the rest, reach 0.033 (Via4 onto the
Metal4 pins). As a stand-in for signal wires, the average current in one
direction of every clock net and of the 200 nets of highest toggle rate
times capacitance is held to the DC limit of its narrowest wire and of one
cut of its smallest via. The worst clock net reaches 0.125 and the worst
active net 0.044. RMS and peak current limits are not checked, because the
kit's views give none.
