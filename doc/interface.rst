.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and transfer rules
.. ----------------------------------------------------------------------------

==========================
Onyxgrain-TNR interface
==========================

1 Ports
=======

The block has the ports below. Every port name starts with the prefix of its
interface. All ports except the clocks, resets and the test ports are
synchronous to the clock given in the table, and the edge is the side of the
outline on which the pin is placed. External delays are the port budgets of
the Onyxgrain-TNR specification, section 4, counted from the mean clock
arrival at the registers. The values of the outputs during reset are given in
section 7.

.. table:: Ports

   ============================ ===== ====== ========== ===== =====================================
   Port                         Dir   Width  Clock      Edge  Description
   ============================ ===== ====== ========== ===== =====================================
   ``core_clk``                 in    1      none       S     core clock, 142 MHz
   ``apb_clk``                  in    1      none       S     register clock, 50 MHz
   ``core_rst_n``               in    1      async      S     core reset, active low
   ``apb_rst_n``                in    1      async      S     register reset, active low
   ``cur_tdata``                in    64     core_clk   W     current block line, 8 samples
   ``cur_tvalid``               in    1      core_clk   W     current beat valid
   ``cur_tready``               out   1      core_clk   W     current beat accepted
   ``cur_tlast``                in    1      core_clk   W     eighth beat of a block
   ``cur_tuser``                in    38     core_clk   W     vectors, markers, row tag
   ``fwd_tdata``                in    128    core_clk   N     forward feed line, 16 samples
   ``fwd_tvalid``               in    1      core_clk   N     forward beat valid
   ``fwd_tready``               out   1      core_clk   N     forward beat accepted
   ``fwd_tlast``                in    1      core_clk   N     48th beat of a column
   ``fwd_tuser``                in    5      core_clk   N     row-start marker, row tag
   ``ltr_tdata``                in    128    core_clk   N     long-term feed line, 16 samples
   ``ltr_tvalid``               in    1      core_clk   N     long-term beat valid
   ``ltr_tready``               out   1      core_clk   N     long-term beat accepted
   ``ltr_tlast``                in    1      core_clk   N     48th beat of a column
   ``ltr_tuser``                in    5      core_clk   N     row-start marker, row tag
   ``out_tdata``                out   64     core_clk   E     output block line, 8 samples
   ``out_tvalid``               out   1      core_clk   E     output beat valid
   ``out_tready``               in    1      core_clk   E     output beat accepted
   ``out_tlast``                out   1      core_clk   E     eighth beat of a block
   ``out_tuser``                out   2      core_clk   E     row start, frame start
   ``xb_in_data``               in    128    core_clk   W     crossing bus data
   ``xb_in_be``                 in    16     core_clk   W     crossing bus byte enables
   ``xb_in_valid``              in    1      core_clk   W     crossing bus valid
   ``xb_out_data``              out   128    core_clk   E     crossing bus data, two cycles later
   ``xb_out_be``                out   16     core_clk   E     crossing bus byte enables
   ``xb_out_valid``             out   1      core_clk   E     crossing bus valid
   ``apb_psel``                 in    1      apb_clk    S     APB select
   ``apb_penable``              in    1      apb_clk    S     APB enable
   ``apb_pwrite``               in    1      apb_clk    S     APB write
   ``apb_paddr``                in    12     apb_clk    S     APB byte address
   ``apb_pwdata``               in    32     apb_clk    S     APB write data
   ``apb_prdata``               out   32     apb_clk    S     APB read data
   ``apb_pready``               out   1      apb_clk    S     APB ready
   ``apb_pslverr``              out   1      apb_clk    S     APB error
   ``scan_en``                  in    1      both       S     scan shift enable
   ``test_mode``                in    1      static     S     test mode, reset bypass, SRAMs idle
   ``scan_in``                  in    9      both       S     scan chain inputs
   ``scan_out``                 out   9      both       S     scan chain outputs
   ============================ ===== ====== ========== ===== =====================================

Samples are 8-bit unsigned. In every data word, sample 0 is in bits [7:0]
and sample n in bits [8n+7:8n].

In functional operation ``scan_en`` and ``test_mode`` are held low. A high
``scan_en`` opens every clock gate of the block. A high ``test_mode`` makes
both reset synchronizers pass their pins straight through and keeps both ports
of every SRAM idle. Chains 0 to 7 are clocked by ``core_clk`` and chain 8 by
``apb_clk``. The chains are stitched after placement, so in the RTL
``scan_in`` has no load and ``scan_out`` is tied to 0.

2 Current-block input
=====================

A current block is 8x8 samples, sent as eight beats of one line each, line 0
first. ``cur_tlast`` is high on the eighth beat. Blocks of a row are sent
left to right, and rows top to bottom. The sideband below is read on the
first beat of a block and must be 0 in bits [37:32] on beats 2 to 8.

.. table:: Current-block sideband

   =============== ===== ============================================================
   Field           Bits  Meaning
   =============== ===== ============================================================
   ``[7:0]``       8     forward vector x, signed samples
   ``[15:8]``      8     forward vector y, signed lines
   ``[23:16]``     8     long-term vector x, signed samples
   ``[31:24]``     8     long-term vector y, signed lines
   ``[32]``        1     first block of a block row
   ``[33]``        1     first block of a frame, set together with bit 32
   ``[37:34]``     4     row tag of the block row, valid where bit 32 is set
   =============== ===== ============================================================

The row tag is a count of block rows modulo 16, which continues across frame
boundaries. The source gives the same tag to the current blocks and to both
feed columns of one block row.

``cur_tready`` is high while the current store has room for a beat. The store
holds four blocks. A block that arrives while the store is full waits at the
port, which lowers throughput but loses nothing.

A ``cur_tlast`` that differs from the beat count (high on another beat, or low
on the eighth beat of a block) sets the sticky status bit ``CUR_FRAMING``.
Framing always follows the beat count. Beats that are discarded after a core
reset (section 7) never set a framing bit.

3 Window feeds
==============

Each feed delivers the search window of one reference as columns of 16
samples by 48 lines. A beat is one line of a column, line 0 first, and
``tlast`` is high on the 48th beat. For the block row at line y (a multiple
of 8), the column lines are frame lines y-20 to y+27. Column k of a row holds
samples 16(k-2) to 16(k-2)+15, so columns 0 and 1 are left padding that the
source supplies. A row of width W samples takes columns 0 to W/16+2. W is
any multiple of 16 from 16 up, and it may change at any row start. The
content of the padding and of lines outside the frame is the source's choice.

.. table:: Feed sideband

   =========== ===== ================================================================
   Field       Bits  Meaning
   =========== ===== ================================================================
   ``[0]``     1     row-start marker, set on the first beat of column 0 of a row
   ``[4:1]``   4     row tag, valid where bit 0 is set
   =========== ===== ================================================================

All five bits must be 0 on every other beat. A ``tlast`` that differs from the
beat count (high on another beat, or low on a 48th beat) sets
``FWD_FRAMING`` or ``LTR_FRAMING``. Columns always follow the beat count.

Each feed writes into a ring of five columns. A column is accepted only into
words whose previous column has been read for the last time, so ``tready``
falls whenever the ring is full. To keep the full rate, a feed must deliver
48 beats in every 64 cycles on average and the last 32 beats of each column
within 39 cycles after ``tready`` rises for them, counted from the edge at
which ``tready`` rises for line 16 to the edge that takes line 47. The ring
gives those beats 40 cycles, of which the registered ``tready`` takes one. A
late column holds the scoring of the block that needs it, which lowers
throughput and loses no data.

4 Output
========

Each current block gives one output block of the same size and format, in
the same order. ``out_tlast`` is high on the eighth beat. ``out_tuser[0]`` and
``out_tuser[1]`` copy bits 32 and 33 of the block's sideband on its first
beat, and are 0 on the other beats.

The output follows AXI4-Stream. ``out_tvalid`` stays high until the beat is
taken, and ``out_tdata``, ``out_tlast`` and ``out_tuser`` stay stable meanwhile.
``out_tready`` may depend on ``out_tvalid`` and may stay low for any time.
``out_tready`` is registered at the port. A two-entry skid takes the beats,
and a low ``out_tready`` stops the processing pipeline one cycle later only
when both entries are full, so no beat is lost at any pattern of
``out_tready``. A slave that raises ``out_tready`` only after ``out_tvalid``
takes every beat without a stall.

5 Crossing bus
==============

The crossing bus belongs to another block and passes through this one.
``xb_out_data``, ``xb_out_be`` and ``xb_out_valid`` equal ``xb_in_data``,
``xb_in_be`` and ``xb_in_valid`` exactly two ``core_clk`` cycles earlier, in
every cycle with ``scan_en`` low, also during and after a core reset. The two
stages have no reset, so the outputs are unknown until two cycles after the
clock starts. The bus owner holds ``xb_in_valid`` low during its own reset,
so that ``xb_out_valid`` is low two cycles after it.

6 APB registers
===============

The APB slave follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. A
transfer completes in its first access cycle with no wait state.
``apb_pready`` is high only in the cycle in which a transfer completes. In
every other cycle ``apb_prdata`` is 0 and ``apb_pslverr`` is low, and a write
returns 0 on ``apb_prdata``. ``apb_paddr[1:0]`` is ignored. An access to an
unmapped address, or a write to a read-only register, completes with
``apb_pslverr`` high and changes nothing. A read then returns 0.

A transfer whose setup phase falls while the APB domain is still in reset is
held in its access phase until the reset synchronizer has released and one
cycle more. It completes at the fourth ``apb_clk`` edge after the reset pin
rises, and it is performed when it completes. A transfer that has not
completed when the APB reset is asserted is not performed at that time. If
the master keeps it in its access phase, it is taken again after the release
like a transfer set up in reset, so it completes and is performed at the
fourth edge.

6.1 Register map
----------------

The registers below are mapped. Reset values apply after an APB reset. The
map is that of revision 0x02 (release 1.3.1 on). Revision 0x01 (release 1.3 and
earlier) reads ``ID`` as 0x544E5201 and has neither ``CTRL.CLEAR_REFUSED`` nor
``STATUS.COMMIT_REFUSED``: there the write bit is ignored and the status bit
reads as 0.

.. table:: Register map

   ======== ================= ====== =========== =============================================
   Offset   Name              Access Reset       Fields
   ======== ================= ====== =========== =============================================
   0x000    ``ID``            R      0x544E5202  block identifier and revision
   0x004    ``CTRL``          W      0           [0] ``COMMIT``, write 1 to commit the settings,
                                                 [1] ``CLEAR_REFUSED``, write 1 to clear
                                                 ``COMMIT_REFUSED``
   0x008    ``STATUS``        R      see below   [0] ``BUSY``, [1] ``CUR_FRAMING``,
                                                 [2] ``FWD_FRAMING``, [3] ``LTR_FRAMING``,
                                                 [4] ``COMMIT_REFUSED``
   0x00C    ``NOISE_K``       RW     0x00000040  [7:0] noise setting k
   0x010    ``FWD_WEIGHT0``   RW     0x0A0C0E10  forward weights 0 to 3
   0x014    ``FWD_WEIGHT1``   RW     0x02040608  forward weights 4 to 7
   0x018    ``FWD_WEIGHT2``   RW     0x00000000  forward weights 8 to 11
   0x01C    ``FWD_WEIGHT3``   RW     0x00000000  forward weights 12 to 15
   0x020    ``LTR_WEIGHT0``   RW     0x06080A0C  long-term weights 0 to 3
   0x024    ``LTR_WEIGHT1``   RW     0x00000204  long-term weights 4 to 7
   0x028    ``LTR_WEIGHT2``   RW     0x00000000  long-term weights 8 to 11
   0x02C    ``LTR_WEIGHT3``   RW     0x00000000  long-term weights 12 to 15
   ======== ================= ====== =========== =============================================

Each weight register holds four 6-bit entries, entry 4m+i of its table in
bits [8i+5:8i]. A weight written above 32 is stored as 32. ``CTRL`` reads as
0 without an error, and a write of 0 to it does nothing. Unused bits of every
register read as 0, and writes to them are ignored.

``BUSY`` is high from a commit until the core has taken the settings and the
request has returned to idle. While no frame starts, a commit stays pending,
so ``BUSY`` stays high and later commits are refused until the next frame.
``BUSY`` is also high while the core reloads the settings after a core reset.
``BUSY`` reads low at most 8 ``apb_clk`` cycles after the first output beat of
the frame that takes the commit appears, and during a reload at most 12
cycles after the core reset ends and 16 after an APB reset ends, whichever is
later. An APB reset ends the request, so ``BUSY`` reads low after it unless
the core is reloading. The framing bits are sticky. A core reset clears them,
and an APB reset does not.

Status from the core reaches ``STATUS`` through two-flop synchronizers, so it
lags the core by up to three ``apb_clk`` cycles, and ``BUSY`` rises for a
reload up to four ``apb_clk`` cycles after the core reset is asserted. A
commit in that gap is accepted and also serves the reload. An APB reset
clears the synchronizers. A ``STATUS`` read that completes before the sixth
``apb_clk`` edge after the APB reset pin rises may therefore return 0 for the
framing bits and for a ``BUSY`` that the core holds high, and later reads
show the core's status again. A commit that completes before that edge is
accepted and, during a reload, also serves it.

``COMMIT_REFUSED`` is sticky and lets software that never sees
``apb_pslverr`` find a refused commit. It is set at the ``apb_clk`` edge that
completes a refused commit, which is the transfer that completes with
``apb_pslverr`` high because ``BUSY`` was high, so every ``STATUS`` read
that completes after that edge returns it as 1. A ``CTRL`` write with bit 1
high clears it at the edge that completes the write, and a write with bit 1
low leaves it as it is. A ``CTRL`` write with both bits high that is refused
sets the flag, since set takes priority over clear, and one that is accepted
commits and clears it. A write with bit 1 alone is no commit, so it is never
refused. An APB reset clears the flag and a core reset does not. The flag
was added in revision 0x02 without any change to ``apb_pslverr``.

6.2 Settings transfer
---------------------

The programmable registers (``NOISE_K`` and the eight weight registers)
take APB writes at any time. A write of 1 to ``CTRL.COMMIT`` while ``BUSY`` is
low copies all of them into the shadow and starts a request to the core. A
commit while ``BUSY`` is high completes with ``apb_pslverr`` high and changes
nothing, so software reads ``BUSY`` and retries.

The core loads the shadow into its active settings when the first block of a
frame (sideband bit 33) enters the blend. The settings therefore change
between frames and never within one. A commit that completes before the first
beat of a frame's first block is accepted takes effect with that frame. A
commit that completes after the frame's first output beat appears
(``out_tvalid`` high) takes effect with the next frame. A commit that
completes between those two beats takes effect, whole, with that frame or
with the next one.

After a core reset alone the core reloads the most recently committed
settings, and they take effect at once. No block is started until they have
landed. This holds also when an APB reset ended the request of that commit
before the core took it, because an APB reset alone leaves the shadow as it
is. If nothing has been committed since both resets were last asserted
together, the core reloads the defaults.

7 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The synchronizer releases the domain at the
second clock edge after the reset pin rises, so the domain's registers first
change at the third. With ``test_mode`` high the synchronizers pass the reset
pins straight through. The minimum lengths below are counted in cycles of a
running clock, so both clocks must run during either reset.

.. table:: Reset lengths and effects

   ============== ============================= ===============================================
   Reset          Minimum low time              Effect
   ============== ============================= ===============================================
   ``core_rst_n`` 4 ``core_clk`` cycles         clears the processing pipeline, the current
                                                store, the window rings, the output skid and
                                                the framing bits, abandons every block in
                                                flight and starts a settings reload
   ``apb_rst_n``  4 ``apb_clk`` cycles          returns the programmable registers to their
                                                reset values, ends a pending request and every
                                                transfer that has not completed, and clears the
                                                status synchronizers, while the core keeps its
                                                active settings
   both together  4 cycles of each clock,       as both of the above, and the settings
                  overlapping for at least      shadow is marked empty, so that the next
                  4 ``apb_clk`` cycles          reload delivers the defaults
   ============== ============================= ===============================================

The outputs take the values below while their domain is in reset.

.. table:: Outputs during reset

   ================================================ ========================================
   Output                                           Value
   ================================================ ========================================
   ``cur_tready``, ``fwd_tready``, ``ltr_tready``   0
   ``out_tvalid``, ``out_tlast``, ``out_tuser``     0
   ``out_tdata``                                    not reset, keeps its last beat, unknown
                                                    after power-up until the first beat
   ``xb_out_data``, ``xb_out_be``, ``xb_out_valid`` not reset, follow the inputs two cycles
                                                    later
   ``apb_prdata``, ``apb_pready``, ``apb_pslverr``  0
   ``scan_out``                                     0 in the RTL
   ================================================ ========================================

While a domain is in reset its ports accept nothing. ``cur_tready``,
``fwd_tready`` and ``ltr_tready`` stay low up to the third ``core_clk`` edge
after ``core_rst_n`` rises, so the first beat can be taken at the fourth edge.
Markers with equal tags that wait at all three ports through the reset are
taken at the fifth edge. The first transfer after a core reset may come in
the first cycle in which its ready is high. ``apb_pready`` stays low up to
the third ``apb_clk`` edge after ``apb_rst_n`` rises, and an APB transfer may
be started at any time, also during the reset (section 6).

After a core reset each input discards beats until its next row-start marker
(``cur_tuser[32]``, ``fwd_tuser[0]``, ``ltr_tuser[0]``) and holds that marker
beat at its port. While it searches, an input raises its ``tready`` for one
cycle after each beat that it sees without the marker, so it takes a
discarded beat at most every second cycle. When all three inputs hold a
marker, their row tags are compared. A tag is behind another when the second
is 1 to 7 ahead of it, modulo 16. Every input whose tag is behind another one
discards its held beat and the rest of that row, up to its next marker, which
it then holds. When all three tags are equal, the three markers are accepted
in the next cycle and processing resumes at that row. The window rings
restart empty at that row. Sources never let their tags drift 8 or more
apart. If the tags are not all equal and none is behind another, which
happens only when two of them are exactly 8 apart, the inputs hold their
markers until the next core reset.

An APB reset alone during a settings transfer leaves the core with either
the old or the new settings, each whole.

8 Requests that meet
====================

The table gives the outcome wherever two requests meet on one address or
resource.

.. table:: Meeting requests

   ============================================================================= ===============================================
   Case                                                                          Outcome
   ============================================================================= ===============================================
   SRAM read and write on one word, one edge                                     never happens, because reads stay inside the
                                                                                 clamped window and a column is written only
                                                                                 after its last read has been performed
   register write during a settings transfer                                     taken at once, and the shadow and the core's
                                                                                 active settings are not changed
   commit while ``BUSY`` is high                                                 refused with ``apb_pslverr``, and nothing
                                                                                 changes
   commit done before a frame's first input beat                                 takes effect with that frame (6.2)
   commit done after the frame's first output beat appears (``out_tvalid`` high) takes effect with the next frame
   commit done between those two beats                                           takes effect whole with that frame or with the
                                                                                 next one
   output stall while a pending commit loads                                     the load waits for the stall to end, and the
                                                                                 frame's first block uses the new set whole.
                                                                                 A frame starts a new row, which leaves a slot
                                                                                 of the blend empty, so a stall meets a pending
                                                                                 load only at the end of the frame before.
                                                                                 ``out_tready`` low while the skid has room is
                                                                                 no stall and delays no load
   commit after a core reset, before ``BUSY`` rises                              accepted, and the reload delivers it
   core reset during a settings transfer                                         the transfer completes after the reset, and the
                                                                                 reloaded settings are the newest committed set
   APB reset during a settings transfer                                          the core keeps the old or takes the new set
                                                                                 whole
   APB reset during the reload after a core reset                                the reload is requested again after the APB
                                                                                 reset, no block starts until it has landed, and
                                                                                 it delivers the most recently committed set
   APB reset during an APB transfer                                              not performed, or performed at the fourth
                                                                                 ``apb_clk`` edge after the reset pin rises if the
                                                                                 master keeps the transfer in its access phase
                                                                                 (section 6)
   APB transfer set up while the APB domain is in                                held in its access phase, and completed and
   reset                                                                         performed at the fourth ``apb_clk`` edge after
                                                                                 the reset pin rises (section 6)
   refused commit with bit 1 high in the same write                              ``COMMIT_REFUSED`` is set, since set takes
                                                                                 priority over clear (6.1)
   accepted commit with bit 1 high                                               the commit is taken and ``COMMIT_REFUSED`` is
                                                                                 cleared at the same edge (6.1)
   APB reset asserted in the cycle in which a refused                            the transfer is not performed, so
   commit would complete                                                         ``apb_pslverr`` is not seen and
                                                                                 ``COMMIT_REFUSED`` reads 0 after the reset
   core reset while ``COMMIT_REFUSED`` is set                                    the flag stays set, and only a clear or an
                                                                                 APB reset clears it
   ``STATUS`` read after an APB reset                                            a read that completes before the sixth
                                                                                 ``apb_clk`` edge after the reset pin rises may
                                                                                 return 0 for the framing bits and ``BUSY``, and
                                                                                 later reads show the core's status (6.1)
   core reset while ``out_tvalid`` is high                                       ``out_tvalid`` falls without a transfer, and
                                                                                 the rest of that block is never sent
   different row tags at the resync                                              every input that is behind discards up to its
                                                                                 next marker (section 7)
   back-pressure on the current input                                            the beat waits at the port, and nothing is lost
   back-pressure on a feed                                                       the beat waits at the port, and the scoring of
                                                                                 the block that needs the column waits
   ``out_tready`` low with both skid entries full                                the pipeline stops one cycle later, and no beat
                                                                                 is lost or repeated
   crossing bus during any stall or core reset                                   unaffected, and every write leaves exactly two
                                                                                 cycles after it entered
   ============================================================================= ===============================================
