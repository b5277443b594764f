.. =============================================================================
.. r18_carry_save_lane.rst : first release 1.1 attempt, stopped after global route
.. =============================================================================

=============================================================
r18 First release 1.1 attempt, stopped after global route
=============================================================

Run r18 was the first attempt at release 1.1. A fresh clone of commit 70ada5c (RTL of commit af3e7c6,
the carry-save lane of run r17, and the outline derived from its synthesis) ran ``make place``,
``make cts`` and ``make route`` at the Makefile's pinned thread counts. It was stopped by hand ten minutes
into detailed routing, because setup after global route was 47 ps worse than release 1.0's at the same
stage and no later stage of this flow has recovered that much.

1. Figures by stage
===================

The synthesis equalled run r17's s6 cell for cell (119,613 cells, 23,130.47 um2 with the macros); only the
source paths in its attributes differ. The floorplan stage reported:

.. code-block:: text

   cells 15563 um2, scan 1226, hold 289 (794 macro inputs), macros 7725
   start utilisation 53.0% of an L of 46841 um2 (core box 292.626 x 195.210 um), target 53%

``signoff run --early`` on the stitched placement passed (sdc 21 of 21 among its checks), as did
``scripts/check_floorplan.py`` on the legal placement. Setup at SS by stage, against run r16 of release
1.0, is given in the table below.

======================  ===============  ===============  ==================
Stage                   r18 WNS (ps)     r18 TNS (ps)     r16 WNS (ps)
======================  ===============  ===============  ==================
Global placement        -68.6            -5,005           +4.0
Detailed placement      -36.7            -252             +6.1
Clock tree              -50.1            -199             not recorded
Global route            -79.6            -3,908           -32.2
======================  ===============  ===============  ==================

2. Cause
========

The 14 endpoints that still missed after detailed placement are the lane's term stage (``tap_term``,
``rotation_term``), the correlator's nibble products and the solver's and solve stage's partial products.
The worst path is a 31-cell carry chain of AO21, OA211 and OR3 cells from a registered carry word into
``tap_term``, almost all SLVT already:

.. code-block:: text

   Startpoint: u_output_lanes.g_lane[0].u_lane.tap_product[0][629]$_DFF_P_
   Endpoint: u_output_lanes.g_lane[0].u_lane.tap_term[0][230]$_DFF_P_
   ...
        975.3   data arrival time
        -36.7   slack (VIOLATED)

Alone, the same term stage had 302 ps of slack (run r17, ``whole3_cs``). In the block, ABC maps for delay
and then recovers area up to the longest path it sees, and with the new lane that level fell by about
150 ps in every unit, including RTL that did not change (``tap_sum`` 168.3 ps in release 1.0 against
27.0 ps, the correlator 151.1 against 5.9). Sizing and Vt swaps cannot turn a relaxed carry chain back
into a prefix adder.

Three RTL forms of the lane were synthesised beside the run to find what sets that level. None changed
it, so it is not the product stage or a shared term:

=====================================================  ==========  ==========  ==========
Lane RTL                                               Lane ps     Correlator  Solver
=====================================================  ==========  ==========  ==========
s6, carry-save products (this run)                     -25.2       5.9         16.2
s7, operand sums moved into the product stage          -31.0       -15.7       -0.5
s8, term sums written without a common pair            -31.3       -20.7       13.0
s9, lane kept as its own module through ABC            74.4        167.0       172.0
=====================================================  ==========  ==========  ==========

With ``keep_hierarchy`` on the lane (s9), ABC maps it apart from the rest, every other unit is back above
release 1.0's level, and the lane's own worst path has 74.4 ps. The flow then flattens the netlist, so
every cell keeps the name that a flat synthesis gives it, and the standard cells come to 15,740 um2,
10.1% below release 1.0. That is the next attempt, run r19.

3. Not done
===========

Detailed routing, the routed ECO, sign-off and the hand-off views were not run on r18's netlist.
