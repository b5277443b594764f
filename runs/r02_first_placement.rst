.. =============================================================================
.. r02_first_placement.rst : first placement of the full design
.. =============================================================================

======================================
r02 First placement of the full design
======================================

1. Run
======

The LANES = 1 netlist (123,456 cells) was taken through the flow's own stages with ``make place`` on four
threads: L floorplan, macros, pins, power grid, scan replacement, timing-driven global placement, scan
stitching and detailed placement. ``flow/ci_checks.tcl`` then ran in both modes on the stitched database,
``scripts/check_floorplan.py`` on the placed one, and ``signoff run --early`` on the stitched one. Timing is
at SS with placement parasitics and ideal clocks. The stage times are given in the table below.

===========================  ==========
Stage                        Minutes
===========================  ==========
Synthesis (ORFS)             11.7
Floorplan to scan replace    3.1
Global placement             25.6
Scan stitching               0.1
Detailed placement           1.8
===========================  ==========

2. Results
==========

The floorplan stage reported the sizes below.

.. code-block:: text

   cells 15882 um2, scan 1056, hold 289 (794 macro inputs), macros 7725
   core box 293.490 x 195.750 um for an L of 47079 um2
   notch 178.254 109.890 to 295.650 197.910 um

The placed figures are given in the table below.

=====================================  ======================
Figure                                 Value
=====================================  ======================
Instances                              142,969
Taps and end caps                      5,613
Scan flops (eight chains)              14,483
Chains 0 to 6, chain 7 (lite_clk)      2,053 or 2,054, 110
Standard-cell area, taps included      18,699 um2
Utilisation of the L core              56.1%
Setup WNS / TNS at SS                  -0.252 ns / -64.6 ns
Hold WNS, ideal clocks                 +0.010 ns
Global placement overflow              0.10
=====================================  ======================

The CI checks passed in func and shift, every item of ``check_floorplan.py`` passed, and the early
sign-off gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passed.

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1990.504 um^2 (+9.02%)
   worst slack max -251.80
   tns max -64563.22

3. Diagnosis
============

The core is 27% wider and taller than the first estimate (232 by 155 um), because the synthesised cell
area is twice the planned 7,900 um2. Timing-driven placement and port buffering added 9% of cell area,
which lifted the utilisation from the 53% starting figure to 56%. The setup miss of 252 ps is about five
times the 50 ps that the timing budget allows before the first route, so pipelining or the synthesis
recipe must change before clock tree synthesis is worth running. Global placement took 26 minutes on
123,000 cells, most of it in the two timing-driven rebuffering passes, so the CI flow target cannot
finish within its 20-minute aim at this size.

4. Not checked
==============

Hold with a clock tree, routing, DRC and IR drop were not run. The macro timing rests on the typical-only
fakeram views, so the slack figures are estimates. No soft regions were given to the placer, so the
positions of the lanes and the solver against the plan's floorplan table were not checked.
