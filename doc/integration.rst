.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------------

===============================
Onyxgrain-TNR integration notes
===============================

1 Hand-off views
================

The block is delivered as one hard macro, named ``tnr``. ``make views`` builds
the views below from the routed database.

.. table:: Hand-off views

   ===================== ===============================================
   View                  Contents
   ===================== ===============================================
   GDS                   full layout, kit cells and SRAMs included
   LEF                   abstract with pins, obstructions and power pins
   Liberty               timing models at the slow and fast corners
   Verilog netlist       final netlist with scan chains
   SPEF                  extracted parasitics at both corners
   SDC                   constraints of the modes ``func`` and ``shift``
   ===================== ===============================================

The timing models are written one corner per session, so that the fast model
never carries the slow corner's clock-to-output.

2 Clocks and resets
===================

``core_clk`` and ``apb_clk`` are asynchronous to each other and enter on the
south edge. Each drives its own clock tree inside the block, so the chip
balances to the latency that the Liberty models give. The SRAM clock pins
are on the register tree and are planned to lead their registers by about
0.5 ns.

Both resets are active low and may be asserted at any time. Each must stay
low for at least four cycles of its own clock, and both clocks must run
during a reset. A core reset alone abandons the blocks in flight, and the
sources then resume at any row start with matching row tags. An APB reset
alone keeps the video running with its current settings.

``test_mode`` must be tied low in functional use. It makes each reset
synchronizer pass its pin straight through and disables the SRAMs.

3 Pins and power
================

Pins sit on the edges below. Signal pins are on Metal2 to Metal4, and the
crossing bus is on Metal3 at two-track spacing.

.. table:: Pins by edge

   ====== ==================================================== ======
   Edge   Interfaces                                           Pins
   ====== ==================================================== ======
   North  forward feed (west half), long-term feed (east half) 272
   West   current blocks, crossing-bus entry                   250
   East   output, crossing-bus exit                            214
   South  APB, clocks, resets, test                            105
   ====== ==================================================== ======

The block's power pins are its TopMetal1 straps, VDD and VSS. TopMetal2 is
left free over the whole block for the chip's grid. The static IR drop inside
the block stays within 3% of the supply, fed at the TopMetal1 pins. The
chip's own drop down to those pins comes on top, so the chip's budget must
leave room for it.

4 Video sources
===============

The three inputs come from independent sources and must keep to these
rules:

- Every block row starts with a marker and a row tag on all three inputs, and
  the tags of one block row are equal. The tag counts block rows modulo 16
  across frames.
- ``cur_tuser[37:32]`` and the feeds' ``tuser`` are driven on the first beat only
  and are 0 on the other beats.
- Each feed delivers 48 beats in every 64 cycles on average, and the last 32
  beats of each column within 39 cycles after ``tready`` rises for them. A
  slower feed only lowers throughput.

The output may be back-pressured freely, and its slave may wait for
``out_tvalid`` before it raises ``out_tready``.

5 Programming
=============

Settings are written to the programmable registers and then committed. A
driver writes ``NOISE_K`` and the eight weight registers, writes 1 to
``CTRL.COMMIT``, and repeats the commit after reading ``BUSY`` low if the
commit completed with ``apb_pslverr``. The new settings take effect with the
next frame. No register write disturbs the video.

6 Crossing bus
==============

The crossing bus of a neighbouring block enters on the west edge at the
height of the crossing channels and leaves on the east edge, two
``core_clk`` cycles later. Its stages have no reset and run during a core
reset, so a credited write is never dropped. The owner must budget 3.5 ns on
each side of the block.

7 Test
======

Every flop is a scan flop. There are nine chains: chains 0 to 7 on
``core_clk`` and chain 8 on ``apb_clk``. ``scan_en`` selects shift and also
opens every clock gate. Shift runs at 20 ns on both clocks with
``test_mode`` high. The SRAMs are not tested through the chains.
