.. =============================================================================
.. r01_first_synthesis.rst : first synthesis and the choice of LANES
.. =============================================================================

===========================================
r01 First synthesis and the choice of LANES
===========================================

1. Runs
=======

The full RTL was synthesised three ways on 2026-12-20, before any placement. Two quick runs used Yosys
alone (``synth -flatten -booth``, then ABC against the SS LVT library with the small ``xp`` cells allowed),
at LANES = 1 and LANES = 2. The flow's own synthesis (ORFS, ``make synth``, small cells barred, LVT and
SLVT) then ran at LANES = 2 and, after the choice, at LANES = 1. The cell counts are given in the table
below.

==============================  ==========  ==========  ============  ================
Run                             LANES       Cells       Flip-flops    Cell area (um2)
==============================  ==========  ==========  ============  ================
Yosys quick                     1           86,504      14,481        not reported
Yosys quick                     2           128,692     18,146        not reported
ORFS ``make synth``             2           184,629     18,146        23,329
ORFS ``make synth``             1           123,456     14,481        15,725
ORFS with ``-booth``            1           122,120     14,481        15,117
==============================  ==========  ==========  ============  ================

Cell areas exclude the nine macros (7,725 um2).

2. Diagnosis
============

The lane's 40 real 12x16 products dominate. One registered 12x16 product maps to about 790 cells in the
quick run, against the 230 to 450 that the first estimate assumed, because ABC builds it from two-input
gates and the flow bars the compound small cells. Per unit, the quick runs gave about 49,600 cells for one
lane with its window, sequencer and FIFO, 14,100 for the TRS correlator (two complex 16x16 products split
into 16x8 halves for 1 GHz), 7,300 for the solver, 7,000 for the register block with its 3,072-bit Wiener
table, 5,200 for the slot buffers and 5,000 for the solve stage.

3. Decision
===========

LANES = 1 gives the placed count nearest the 48,000-cell estimate, so it is set in ``rtl/wc_pkg.sv``. The
block then synthesises to about 123,500 cells in the flow, inside the size limit of 1.5 times the planned
96,000. The output rate is a quarter beat a cycle, 46,368 cycles for a 69-PRB slot. Booth recoding saved
only 1% of cells and is not used. The cell count stays well above the 48,000 estimate, which is recorded
as a miss in the target table.
