.. =============================================================================
.. r06_placement_repair.rst : sample copies and setup repair at placement
.. =============================================================================

===============================================
r06 Sample copies and setup repair at placement
===============================================

1. Cause
========

After r03 the only unit still short of 1.0 ns at placement was the TRS correlator. Its sample register
drove all sixteen 16x8 multipliers through a 350 ps buffer tree.

2. Fix and result
=================

Each product term got its own kept copy of the sample (commit "Give each correlator product term its own
copy of the sample"), and the placement run was repeated (``make place RUN=l3``, five threads). The
buffer tree in front of the multipliers fell to 235 ps, but the tree's buffers stayed small and the
worst slack did not move.

.. code-block:: text

   Startpoint: u_trs_correlator.sample[0][108]$_DFF_P_
      12   16.4  105.2   87.2  176.0 ^ place18510/Y (BUFx2_ASAP7_75t_L)
                              -73.7   slack (VIOLATED)    (global placement, wires estimated on M3)

A setup repair pass (``repair_timing -setup``, four passes, sizing and buffering only) was then run on
the detailed placement. It resized 1,635 instances (1,550 of them by threshold voltage) and took four
minutes on four threads. It is now part of ``flow/detail_place.tcl``. The figures are given in the
table below.

=====================================  ==================  ==================  ==================
Figure                                 r03                 r06 before repair   r06 after repair
=====================================  ==================  ==================  ==================
Setup WNS at SS                        -92 ps              -92 ps              -51 ps
Setup TNS at SS                        -1.95 ns            -5.04 ns            -0.61 ns
Hold WNS, ideal clocks                 +9.7 ps             +9.9 ps             +9.9 ps
Placed instances                       141,466             143,742             143,742
SLVT share of standard cells           6.4%                not measured        5.4%
=====================================  ==================  ==================  ==================

Timing is at SS with placement parasitics, ideal clocks, 5% derate and 30 ps uncertainty. The worst
path is now within about 50 ps of the period, which is the plan's margin before the first route.

3. Not checked
==============

The repaired database was written outside the flow's run folder, and the flow's own placement stage with
the added repair has run only in the CI check. The clock tree stage on this placement started from the
database before the repair.
