.. ----------------------------------------------------------------------------
.. r28_change.rst  Release 1.3.1 change in metal and its record
.. ----------------------------------------------------------------------------

=====================================================
r28: the release 1.3.1 change in metal and its record
=====================================================

1 Base
======

The change starts from release 1.3's final layout as ``make`` rebuilds it
at eight threads. Three builds gave the same DEF to the byte (SHA-256
e8e2ca54, 83,396,389 bytes): the release run r27 in its clone of 9d44811,
a clean clone of 4c6ab82, and the rebuild in the working tree. The
committed fingerprint ``eco/base_fingerprint.txt`` was made from the first,
and the other two pass ``make fingerprint-check`` on all 165 items.
``make eco-base-faults`` moves one cell of the base by one site, and the
change stage refuses it before any edit:

.. code-block:: text

   fingerprint_layout: differs: instances: 146614 sha256 186ca917... here, 146614 sha256 e02e9bba... in eco/base_fingerprint.txt
   fingerprint_layout: FAIL, 2 of 165 items of build/eco/faults/moved.def differ from eco/base_fingerprint.txt
   eco-base-faults: moved base refused

2 Taps and group
================

``make spares`` on the base lists, for the six groups nearest the APB
register block, the ungated ``apb_clk`` leaves and the APB reset leaves
with fewer than eight loads. Only group 27, beside the register block's
access flops, has a clock leaf that stays within 0.21 ns with one more pin
and its wire. The stage chose the first of these and the reset leaf below,
both in the list:

.. code-block:: text

   Group      Kind   Net                       Driver                    Loads Dist. um  Before   After  Limit Check
   spare_27   clock  clock_apb_leaf22394       clkbuf_apb_leaf22552          7     78.2   0.122   0.163   0.21 pass
   spare_27   clock  clock_apb_leaf22395       clkbuf_apb_leaf22553          6    138.2   0.121   0.180   0.21 pass
   spare_27   clock  clock_apb_leaf22396       clkbuf_apb_leaf22554          6    185.9   0.173   0.348   0.21 miss
   spare_27   reset  apb_reset_tree_1_1017199  apb_reset_tree_1_1017210      7    273.1   0.106   0.195   1.40 pass

The gate patch takes eight gates and one flop of the group: both NAND2,
both NOR2, the multiplexer (``A0`` left on its tie-low), one inverter, the
AOI21, the OAI21 and one scan flop. The flag sits on chain 8 between
``access_error`` and ``access_valid``, which share its clock leaf.

3 Layouts
=========

Each layout below was judged by a sign-off run of the checks named, with
its own output folder, and the fault found led to the next layout.

.. table:: Layouts of the change

   ======= ================================= =============================================
   Layout  Found                             Fix in the next
   ======= ================================= =============================================
   1       ``equiv``: ``apb_prdata[4]``      the AOI21 gave not (STATUS and flag) and
           differs from the patched RTL      read, so the OR term is now the AOI21 with
                                             the old bit as its third input and a NOR2
                                             with the inverted read
   2       the flow's extraction: two nets   the branches were routed in one scratch
           touch other nets' metal           layout, where a net's own wiring near its
                                             origin was hidden from the other branches;
                                             each is now routed alone, in turn, with all
                                             else held
   3       ``parasitics``: two nets with     a second via on the origin pin beside the
           partial parasitics                old one made a loop, so each branch is
                                             trimmed to where it meets the old wiring
                                             at a shared point
   4       ``routing`` and ``drc``: a Via1   the branch's via on the origin pin becomes
           width fault, five Metal2          a Metal2 jog to the old via, a stub on a
           notches, three min-area shapes    frozen via keeps its landing, and a net
                                             left with its driver alone keeps no wiring
   5       ``routing``: one Metal2 notch     a patch over two via landings on one wire
   6       none                              recorded and released
   ======= ================================= =============================================

Layout 4 had the first whole sign-off run of the change. All checks but
``routing`` and ``drc`` passed (``equiv``, ``rtl``, ``frozen``, ``lvs``,
``gatesim``, ``mutants``, ``coverage``, ``ir`` among them), and the run was
killed by the kernel for memory during the faults check, beside the CI dry
run and another sign-off run. Its DRC lines were:

.. code-block:: text

   fail rule/M2.b: 5 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1300.90, 103.95) in tnr, ...
   fail rule/M2.d: 2 of 'Min. Metal2 area (µm²) = 0.144' at (1472.64, 97.44) in tnr, (1429.92, 78.12) in tnr
   fail rule/M3.d: 1 of 'Min. Metal3 area (µm²) = 0.144' at (1440.48, 83.58) in tnr
   fail rule/V1.a: 1 of '5.19. V1.a : Min. and max. Via1 width: 0.19 µm' at (1409.25, 24.36) in tnr

The group's tie nets, whose remaining wiring ran over the freed pins, are
routed again inside the group on Metal1 to Metal3. This is the one place
where a net that the change touches is routed again, and none of their
shapes reached Via3. No other signal net of the design is routed again.

4 Record
========

The record of the change is ``signoff run eco/tnr.toml --only
bench,size,placement,slack,power,exceptions,constrained,routing,sdc
--record`` on layout 6 (commit 6e303f8), which wrote the figures of name
``tnr-eco`` into ``runs/signoff.csv``. Its lines and the release run on a
clean clone are in ``r29_release.rst``.
