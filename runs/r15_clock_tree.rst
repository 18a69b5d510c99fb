.. ----------------------------------------------------------------------------
.. r15_clock_tree.rst  Clock tree attempts of release 1.1
.. ----------------------------------------------------------------------------

=======================================
r15: clock tree attempts of release 1.1
=======================================

1 Aims
======

The plan of release 1.1 asks for a ``core_clk`` tree designed from the
floorplan, with fewer levels, a narrower insertion spread and less clock
power than release 1.0.1, the reference arrival within 0.1 ns of 1.0.1's,
the port registers within 0.15 ns at the slow corner, and SRAM branches
that lead the earliest input register at the fast corner so that no SRAM
input needs a delay cell. Three designs were tried. Each was routed and
judged by sign-off with ``--only slack,electrical,clocks,power``.

2 Floorplan tree
================

The first design built a root by the south pin, a trunk up the centre with
stops every 1000 um, two taps in each of the nine regions (one for the
ungated registers, one for the clock gates), a tree of the builder's own on
each tap with a skew limit of 0.15 ns and a cluster span and buffer spacing
by sink density, balance buffers in front of the early taps, and a branch
for each SRAM column taken off ahead of the root delay. It was built on the
flow of release 1.0.1, before the correlation of r14.

.. table:: Floorplan tree against release 1.0.1 (sign-off SPEF)

   ====================================== ================= =================
   Figure                                 Release 1.0.1     Floorplan tree
   ====================================== ================= =================
   port register skew, slow               0.419 ns          0.147 ns
   reference arrival, slow                1.631/1.915 ns    1.680/1.924 ns
   reference arrival, fast                0.666/0.800 ns    0.720/0.837 ns
   insertion, registers, slow             1.653 to 2.198 ns 1.582 to 2.262 ns
   smallest SRAM lead, fast               0.133 ns          0.374 ns
   read data path, slow                   +1.138 ns         +1.780 ns
   clock power                            9.30 mW           14.49 mW
   ====================================== ================= =================

Under the skew limit the builder drove the registers behind each clock gate
with ``buf_16`` leaves (1,533 of them, 8.8 mW), whatever cell list it was
given. Building the gated trees first with small cells and the taps'
trees after them rebuilt the gated trees with the taps' cells (run 9 of the
main tree: 1,523 ``buf_16`` behind the gates, clock power 21.2 mW). Building
the taps first and the gated trees second kept small cells but gave a mean
register arrival of 3.7 ns at the tree stage, which the port budgets cannot
take. The floorplan tree was therefore not adopted.

3 Stock tree with fast-corner SRAM taps and a root delay
========================================================

The design adopted keeps the builder's tree of release 1.0.1 and changes
two things. The SRAM taps are corrected at the fast corner to a lead of
0.36 ns over the earliest register of each SRAM's inputs, from ungated tree
nets only, and a ``buf_2`` between the clock pin and the root brings the
mean register arrival to 1.69 ns at the tree stage. A third step moved the
leaves of late port registers to earlier taps of the tree. It overloaded
the taps and made the port register skew worse (0.305 against 0.205 ns),
so it was taken out again.

.. table:: Stock tree with fast-corner taps (run 15 of the main tree, count script)

   ====================================== ================= =================
   Figure                                 Release 1.0.1     Run 15
   ====================================== ================= =================
   hold cells                             2,779             618
   of these on SRAM inputs                263               66
   of these on scan data                  2,082             3
   ``core_clk`` levels, registers         13 to 16          14 to 17
   insertion, registers, slow             1.653 to 2.198 ns 1.699 to 1.997 ns
   insertion, registers, fast             0.684 to 0.856 ns 0.725 to 0.853 ns
   reference arrival, slow                1.631/1.915 ns    1.627/1.939 ns
   reference arrival, fast                0.666/0.800 ns    0.687/0.845 ns
   port register skew, slow               0.418 ns          0.207 ns
   clock power                            9.30 mW           9.58 mW
   power outside the SRAMs                60.72 mW          60.52 mW
   cell area without decap, tap, fill     823,825 um2       802,186 um2
   worst setup, hold (sign-off)           +0.466, +0.132 ns +0.426, +0.068 ns
   ====================================== ================= =================

The level count includes the root delay, so below the root the tree keeps
the 13 to 16 levels of release 1.0.1. The taps are levels of the tree, so
the fast-corner leads come out at 0.30 to 0.40 ns, and the SRAMs at the low
end still take delay cells. The release layout is the same design built at
8 threads (r16).
