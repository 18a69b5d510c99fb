.. ----------------------------------------------------------------------------
.. r04_first_route.rst  First routed layout of the full design
.. ----------------------------------------------------------------------------

==================================
r04: first routed layout to GDS
==================================

1 Run
=====

The RTL of commit 14334e2 went through the flow of commit 0794a9c from
synthesis to GDS at eight threads: clock tree, timing repair at the slow and
fast corners, global and detailed routing on Metal1 to Metal5, antenna
repair, fill cells without decap, and the final DEF, netlist and GDS. The
whole flow takes about two minutes. A second build of the same commits in a
clean checkout gave byte-identical netlist, DEF and GDS.

.. table:: Stage figures (mode func, TNS 0 at every stage)

   ========================== ================ ================ =========== ============
   Stage                      Setup slow/fast  Hold slow/fast   Cells       Area (um2)
   ========================== ================ ================ =========== ============
   tree, placement estimate   +0.385/+1.924    +0.223/+0.092    40,857      806,579
   global route               +0.223/+1.856    +0.203/+0.072    41,516      812,075
   detailed route, extracted  +0.175/+1.849    +0.192/+0.081    41,535      812,189
   ========================== ================ ================ =========== ============

Detailed routing left no router marker, no antenna violation and no wiring
fault.

2 Clock tree
============

The first trees, with a buffer every 150 um, had 2.6 to 4.1 ns of latency,
and the reset pins then missed their bound by 1.8 ns, because the reset's
maximum delay ignores clock latency while its port delay counts from the mean
clock arrival. With 300 um between buffers and clusters of eight sinks, the
core tree has 1,629 buffers in 16 levels, 1.77 to 1.88 ns of latency and
110 ps of skew. The apb_clk tree has 67 buffers and 0.51 ns.

Each SRAM gets its own clock buffer in its pin channel, fed from a tap of the
register tree, and one correction round moves any tap that misses the planned
lead by more than 0.05 ns. The lead over the 83 registers of each SRAM is
0.49 to 0.68 ns at the slow corner (mean 0.55 ns) and 0.20 to 0.28 ns at the
fast corner. Hold repair then needed 1,342 delay cells, 165 of them at SRAM
inputs, against the 400 to 800 that the plan expected there.

3 Open
======

The reset budget is narrow by construction: any growth of the core tree's
latency comes straight off it. The fast-corner hold margin (+0.081 ns here,
+0.068 ns at sign-off) is inside the flow's 0.1 ns repair margin.
