.. =============================================================================
.. r07_ci_placement_and_first_tree.rst : placement from a clean checkout, first full tree
.. =============================================================================

================================================================
r07 Placement from a clean checkout and the first full-size tree
================================================================

1. Placement in CI
==================

``.ci/run`` was run on a clean clone of commit 41c1411 ("Repair setup at detailed placement") with an
empty HOME. Every step passed: lock (not applicable outside the project tree), design, bench, coverage,
mutants, the flow from synthesis to detailed placement with its setup repair, ``ci_checks.tcl`` in func
and shift, ``signoff run --early`` (placement, sdc, constrained and exceptions passed) and
``check_floorplan.py`` (every item passed). The whole run took 55 minutes on eight threads.

.. code-block:: text

   worst slack max -43.60
   worst slack min 9.87
   tns max -629.42

The placed figures are given in the table below. Timing is at SS with placement parasitics, ideal
clocks, 5% derate and 30 ps uncertainty.

=====================================  ==================
Figure                                 CI placement
=====================================  ==================
Placed instances                       143,742
Standard cells                         137,842
SLVT share of standard cells           5.2%
Setup WNS / TNS at SS                  -43.6 ps / -0.63 ns
Hold WNS, ideal clocks                 +9.9 ps
Utilisation of the L core              52.9%
=====================================  ==================

2. First clock tree of the full design
======================================

The clock tree stage (``make cts RUN=l3``, six threads) ran on the r06 placement from before the setup
repair was added. It took 58 minutes, most of it in setup repair. The tree balance put 26 delay buffers
at the root of lite_clk, leaving the two mean insertion delays 10.3 ps apart.

.. code-block:: text

   insertion core_clk ss   630.1 ps
   insertion lite_clk ss   633.1 ps
   [INFO RSZ-0046] Found 9936 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   worst slack max -71.02
   worst slack min -71.00

Setup repair took the worst slack after the tree from -157 ps to -71 ps. Hold repair inserted only eight
buffers against 9,936 violating endpoints, the worst being scan inputs of the Wiener table registers,
whose gated clocks arrive up to 217 ps after the ungated flops that drive them in shift. The stage's own
skew figures (292 ps setup skew for core_clk) count clock gate pins as targets, so they overstate the
register skew. The register arrival spread, which check_targets.py measures, was not computed on this
database.

3. Open
=======

Hold on the scan paths into gated registers must be repaired before routing: the repair needs the hold
delay cells and a utilisation limit that admits several thousand buffers, or the chains must be ordered so
that a gated register's scan input comes from a register on the same gated clock. Neither was tried in
this run. Global route, detailed route and sign-off have not run on the full design.
