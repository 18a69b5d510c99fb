.. ----------------------------------------------------------------------------
.. r03_first_placement.rst  First placement of the full RTL
.. ----------------------------------------------------------------------------

=====================================
r03: first placement of the full RTL
=====================================

1 Run
=====

The first full RTL (draft blend, LANES = 5) went through the flow to
detailed placement: synthesis, floorplan at 53% and 1.6:1, the SRAM columns,
pins by edge, scan replacement, the power grid, global placement, chain
stitching and detailed placement with timing repair. Clocks were ideal.

.. table:: Placed figures

   ============================== ===================================
   Figure                         Value
   ============================== ===================================
   cells (with SRAMs)             28,444 (26,969 without buffers)
   registers                      7,302
   die                            2114.40 x 1311.66 um
   core                           2076.00 x 1296.54 um (1.601:1)
   utilization after scan swap    53.04%
   utilization placed             55.19%
   setup WNS, func, slow          +0.881 ns, TNS 0
   hold, slow, ideal clocks       -0.61 ns, all at SRAM inputs
   global-route estimate          167 gcell edges over, 283 tracks
   ============================== ===================================

The worst paths were the SRAM read into R1 (+0.881 ns, clock-to-output
5.59 ns), a lane accumulator (+1.025 ns, about 30 stages) and the sequencer's
read address out to the long-term column (+1.054 ns, 19 stages).

2 What decided the floorplan
============================

The first global route overflowed by about 6,100 horizontal tracks in the
crossing channels, because placement filled them with lane logic. The two
crossing-bus stages were fenced at the channel mouths and the rest of both
channels got soft blockages, which brought the overflow down to about 150
tracks. The side margins were widened to 19.2 um so that wires can pass
round the SRAM columns.

Three other tries made things worse and were taken out: fencing the
SRAM-side registers into their pin channels (-0.74 ns and about 11,400
congested gcells), the same with inclusive regions (-2.15 ns), and a 400 um
wire-length limit (-0.88 ns).

Metal5 straps over the standard-cell area could not be joined to the
Metal1 rails by the grid tool (PDN-0179), so the cells take their supply
from the TopMetal1 straps through via stacks, and Metal5 straps run only
over the SRAMs. The static IR drop of that grid has not been analysed yet.

3 Not checked
=============

No clock tree, hold repair, fast corner or routing. The placement of each
hold-register copy in its region was not checked.
