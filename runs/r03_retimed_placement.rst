.. =============================================================================
.. r03_retimed_placement.rst : placement after retiming the multipliers
.. =============================================================================

============================================
r03 Placement after retiming the multipliers
============================================

1. Cause
========

The first placement (r02) missed 1.0 ns at SS by 252 ps. Its worst paths were whole 12x16 and 16x8
multiplies in one stage, behind a 230 ps buffer tree on a shared operand.

.. code-block:: text

   Startpoint: u_output_lanes.g_lane[0].u_lane.tap_estimate[35]$_DFF_P_
   Endpoint: u_output_lanes.g_lane[0].u_lane.rotation_product[1][27]$_DFF_P_
      12   23.2   36.8   47.5  140.3 v place49564/Y (BUFx6f_ASAP7_75t_L)
                             -213.5   slack (VIOLATED)

The worst endpoints by unit were the lane (-213 ps), the correlator's partial products and sums (-185 and
-167 ps), the solve stage's product and add (-137 and -135 ps) and the solver's accumulator and divider
(-124 and -97 ps).

2. Fix
======

Every 12x16 and 16x16 product became two registered 12x8 or 16x8 halves, wide sums were split into byte
sums and a merge stage, rounding and saturation got stages of their own, control decodes moved a cycle
earlier, and the operands with the highest fanout were registered again near their loads. Results stayed
bit-exact (all twelve testbench runs pass). The lane became two cycles longer and the solver's worst
request to done 2,976 cycles.

3. Result
=========

The same flow (``make place RUN=l2``, four threads) gave the figures in the table below.

=====================================  ==================  ==================
Figure                                 r02                 r03
=====================================  ==================  ==================
Synthesised cells                      123,456             135,419
Flip-flops                             14,481              16,794
Placed instances (taps included)       142,969             141,466
SLVT share of standard cells           not measured        6.4%
Utilisation of the L core              56.1%               52.9%
Setup WNS at global placement          -219 ps             -78 ps
Setup WNS / TNS after detail place     -252 ps / -64.6 ns  -92 ps / -1.95 ns
Hold WNS, ideal clocks                 +10 ps              +9.7 ps
=====================================  ==================  ==================

Timing is at SS with placement parasitics, ideal clocks, 5% derate and 30 ps uncertainty, before any
timing repair. The placement ran before the pilot pins were moved off the M5 straps (the check
``pin clearance`` of ``check_floorplan.py`` fails on this database with six pilot pins on a strap), so a
rebuild from the current scripts places those pins a few tracks apart.

4. Unit positions
=================

Flat synthesis keeps unit names only on registers, so the positions below are the centroids of each
unit's flip-flops and macros on the r03 placement, in core coordinates of the 303 by 202 um core box. No
region was given to the placer.

=====================  =========  ============  ======================================
Unit                   Registers  Centroid um   Against the floorplan table
=====================  =========  ============  ======================================
Output lanes           6,334      122, 84       centre of the L, not the west leg
Register block         3,525      38, 40        south-west corner, as planned
Slot buffers           1,966      116, 124      beside the lanes
TRS correlator         1,836      111, 165      under and between the TRS macros
Doppler solver         1,641      70, 116       west leg, not the south-east leg
Solve stage            751        186, 82       above the bank row, as planned
Pilot input            592        206, 111      under the pilot pins, as planned
=====================  =========  ============  ======================================

The lane is now about 60% of the cells, so it spreads over most of the L whatever its guide. The solver
settled in the west leg beside the slot buffers that it writes, the opposite of the plan's fix for DR-8.
Because setup closes at placement without regions (the remaining misses are inside single stages), no
region was added. This stays open in the review table.

5. Not checked
==============

The plan's margin is 50 ps at placement. The remaining 92 ps was left to the repair inside the clock tree
stage, whose result on this database is recorded in the run table once it finishes. Routing, DRC, IR drop
and hold at FF were not run.
