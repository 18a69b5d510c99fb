.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst  First cell counts and the choice of LANES
.. ----------------------------------------------------------------------------

================================
r01, r02: first synthesis counts
================================

1 Runs
======

The first full RTL was synthesized at the slow corner (1.08 V, 125 C) with
the layout estimate of the synthesis tool and an SDC with both clocks and
the port budgets, at LANES = 5 and then at 4 and 6 (r01). Its blend still
followed an earlier draft of the specification (4-bit weights, a shift by k,
no clip). The blend was then brought to the customer's formula (8-bit k,
weights 0 to 32, two signed multiplies and a clip), and the three widths were
synthesized again (r02).

.. table:: Cell counts

   ====== ============== ============== ============== ==========================
   Run    LANES = 4      LANES = 5      LANES = 6      Worst slack at L = 5 (ns)
   ====== ============== ============== ============== ==========================
   r01    25,359         28,885         30,090         +0.07
   r02    27,942         30,264         32,470         +0.10
   ====== ============== ============== ============== ==========================

Registers at LANES = 5 rose from 7,182 to 7,591 with the six-stage blend.

2 Decision
==========

With the customer's formula, LANES = 5 comes nearest the planned 31,000
cells (736 under), while 6 is 1,470 over. LANES stays at 5. On the draft
blend, 6 would have been nearest, which is why the count was taken again
after the formula was corrected. No logic was added or removed to reach a
size. The planned size in the specification stays at about 31,000, which the
measured 30,264 matches within 3%.

3 Not checked
=============

These counts come from trial scripts on the synthesis tool's own estimate,
not from the flow's synthesis script. The flow's count of the committed RTL
is recorded with the placement runs.
