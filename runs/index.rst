.. ----------------------------------------------------------------------------
.. index.rst  Run table of the tnr block
.. ----------------------------------------------------------------------------

========
tnr runs
========

1 Run table
===========

Each run below is named by its record in this folder. Slack is setup slack in
mode ``func`` at the slow corner with 5% OCV and the locked uncertainty, and
hold is at the slow corner unless stated. Clocks are ideal before the clock
tree. Cells count standard cells and SRAMs.

.. table:: Runs

   ====== ======================================= =============== ======== ======== ======== ========== ====== =========== ========
   Run    RTL                                     Stage reached   WNS (ns) TNS (ns) Hold     Overflow   DRC    Area (um2)  Cells
   ====== ======================================= =============== ======== ======== ======== ========== ====== =========== ========
   r01    before 7456a25, draft blend, L = 4/5/6  synthesis       n/a      n/a      n/a      n/a        n/a    n/a         25,359 / 28,885 / 30,090
   r02    7456a25 (L = 4/5/6 trials)              synthesis       n/a      n/a      n/a      n/a        n/a    n/a         27,942 / 30,264 / 32,470
   r03    before 7456a25, draft blend, L = 5      detailed place  +0.881   0        -0.61    283 tracks n/a    1,335,521   28,444
   ====== ======================================= =============== ======== ======== ======== ========== ====== =========== ========

Records: ``r01_first_synthesis.rst`` (r01 and r02), ``r03_first_placement.rst``.
