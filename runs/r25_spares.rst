.. ----------------------------------------------------------------------------
.. r25_spares.rst  Spare cells, revision pairs and clock transitions
.. ----------------------------------------------------------------------------

====================================================
r25: spare cells, revision pairs, clock transitions
====================================================

1 Runs
======

r25 is the sequence of layouts built for release 1.3 on the RTL of 5150b9e,
each routed and run through sign-off's slack, clocks, electrical, power and
placement checks at four to six threads. The layout of 5754df8, the last
step, is the one recorded in r26.

The first layout with spares (tie nets then named like their tie cells)
stopped sign-off's netlist readers: yosys refused a cell ``spare_00_tie_high0``
beside a net of the same name. The early run of sign-off's equiv, rtl,
structure and gatesim checks on the placed netlist found it, before the
full layout was signed. With the nets renamed (d88064a) the same early run
on ``8_detail_place.def`` passed all four (structure 7 of 7, equiv 6 of 6,
rtl 7 of 7, gatesim 24 of 24), and the equivalence proof of the stitched
netlist with spares passed (``make ci-equivalence``).

2 Spares
========

The spare stage placed 34 groups of 22 cells in 30 s: 14 on the pin channel
centre lines, 2 at the crossing channels' inner mouths, 10 on a staggered
grid of 520 um pitch, and 8 at the open points farthest from any group.

.. code-block:: text

   spare group: 22 cells, 321.1 um2, footprint 33.12 x 11.34 um (5 tie-low, 1 tie-high)
   spare groups: 14 channel, 12 grid at pitch 520.0 um and offset 0.00 0.50, 8 fill; 34 of 34 allowed
   largest distance from the open area to a group: 259.4 um, at 1234.2 352.6
   spares: 34 groups, 10919 um2, 1.36 % of the 802186 um2 budget base
   utilization: 52.90 % without spares, 53.30 % with them

A square grid of 360 um already exceeds the 34 groups that the area cap
allows, and every pitch that fits leaves at least 259 um between some open
point and its nearest group. The first grid, which dropped the points that
fell on an SRAM column, left 340 um. Grid points are therefore moved onto
the nearest legal spot within half a pitch, and the groups left within the
cap fill the farthest points.

3 Clock transitions
===================

With the maximum transition of 1.4 ns on data nets, repair kept every data
pin within it (worst 1.35 ns in step A and 1.377 ns, on a reset pin, in
step B, sign-off's electrical check). The release 1.2
tree left 61 clock drivers above 0.21 ns at the slow corner, up to 0.41 ns
on the mids below clock gates, which drive up to eight leaves over 200 to
400 um. Sign-off does not judge the clock-path limit of the constraints, so
the flow's extraction is the measure here.

The first repair sized up drivers to 0.21 ns by their loads alone and
overloaded six clock gates, whose outputs then read 0.333 ns. Judging a
size by the worse of its input and its loads removed those (B). The table
gives each step with sign-off's parasitics and ``make count`` where sign-off
was run, and the hold cells and worst clock transition from the flow.

.. table:: Steps of r25

   ============================================ ======= ====== ====== ====== ======= =======
   Step                                         Hold    Clock  Spread Port   Clock   Setup
                                                cells   slew   (ns)   skew   (mW)    (ns)
                                                        (ns)          (ns)
   ============================================ ======= ====== ====== ====== ======= =======
   release 1.2 (r24)                            504     0.410  0.275  0.147  8.18    +0.541
   A: spares and revision, no clock repair      394     0.333  0.312  0.166  n/a     +0.642
   B: repair before and after the trim, size    590     0.209  0.255  0.151  7.75    +0.692
   judged on input and loads (5754df8)
   C: repair after the trim only, trim on loads 261     0.233  0.256  0.150  7.74    +0.576
   D: as C, trim on input and loads             255     0.216  n/a    n/a    n/a     n/a
   E: as D, repair judges the input only below  342     0.227  n/a    n/a    n/a     n/a
   a gate, trim at 0.19 ns
   F: as E, trim at 0.21 ns                     284     0.226  n/a    n/a    n/a     n/a
   G: as F, trim judges every input             293     0.208  0.307  0.140  7.67    +0.608
   ============================================ ======= ====== ====== ====== ======= =======

The clock slew of r24 was read with sign-off's slow parasitics, the others
with the flow's extraction after the ECO.

Steps C to F leave one branch above 0.21 ns: a gate whose mid drives
eight leaves over 394 um, where a larger mid would slow the gate's own
output. Step G brings every clock net within 0.21 ns and halves the hold
cells against B, but its spread is 0.307 ns against an aim of 0.29 ns, and
three reset pins of the forward reader read 1.406 ns against the 1.4 ns
limit, which failed sign-off's electrical check. The reset tree is sized by
its own gain rule and kept from repair, so it would need a change of its own.

Against the layout without clock repair (A, rebuilt in the scratch clone
with 394 hold cells), B added 196 hold cells. Counted by the unit of the
register that each hold chain ends at, they went to the forward writer (21
to 94), the crossing-bus entry (6 to 59) and the long-term writer (137 to
173), whose registers take the feed and bus ports. The cause at those
registers was not traced further. Steps C to G were built in a scratch
clone from 5754df8 with only the changes named, at four to six threads,
and were not committed.

The layout of B (5754df8) is kept, since it meets the clock-net limit of
the constraints and sign-off's electrical check, and gives the smallest
spread. Its hold cells (590 against an aim of 530) and its port skew
(0.151 ns against 0.15 ns) are listed as missed in the README, with step G
as the best figure reached for the hold cells.

4 Not run
=========

Steps D to F were judged by the flow's extraction and hold cell count
alone, and steps A, C and G by sign-off's slack, clocks, electrical and
power checks as well. The spare report, the
electromigration check and the full sign-off ran on the recorded layout
alone (r26).
