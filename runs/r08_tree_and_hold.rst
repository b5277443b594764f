.. =============================================================================
.. r08_tree_and_hold.rst : hold repair, clock buffer flavour and global route trials
.. =============================================================================

========================================================================
r08 Hold repair, clock buffer flavour and a first full-size global route
========================================================================

These trials ran on two databases: the first full-size tree of r07 (``build/flow/l3/4_1_cts.odb``, from
the placement before setup repair) and the detailed placement of the main run
(``build/flow/main/3_3_detail_place.odb``, the r07 placement rebuilt at commit 629ea90). Each trial
loaded the database in a scratch OpenROAD session with the stage scripts' settings
(``flow/backend_settings.tcl``: SS and FF loaded, placement parasitics, the flow SDC with scan_en
free). The scratch scripts are not part of the repository. Their effect is in the stage scripts
named below.

1. Hold after the tree
======================

Reloaded, the r07 tree database has 179 endpoints below zero hold slack, not the 9,936 of the r07 stage
log. That count was taken inside the repair against its 12 ps margin.

.. code-block:: text

   worst slack min -71.00
   tns min -86.21                (ps)

``repair_timing -hold`` without options had inserted only 8 buffers in r07. It skips any driver whose
own worst setup slack is short of the delay that it would add, and most drivers in the lane feed paths
that miss setup. The worst setup path of the tree database shows what a driver-side hold buffer costs:

.. code-block:: text

   Startpoint: u_output_lanes.g_lane[0].u_lane.taps[313]$_DFF_P_
   Endpoint: u_output_lanes.g_lane[0].u_lane.tap_partial[1][439]$_DFF_P_
     1    1.1   27.5   64.8  679.0 v u_output_lanes.g_lane[0].u_lane.taps[313]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    2.5   50.7   98.0  777.1 v hold24302/Y (HB4xp67_ASAP7_75t_L)
    12   16.9   35.8   36.9  814.0 v place19239/Y (BUFx6f_ASAP7_75t_L)
                             -71.0   slack (VIOLATED)

The tap shift register's output feeds both the next tap (a short path) and the multiplier (a long one)
through the same placement buffers, so a hold buffer at the driver delays both.

Two repairs were tried on the tree database:

=========================================  ===========  ===========  ============  ===========  =======
Trial                                       Cells added  Hold WNS     Setup WNS     Setup TNS    Time
=========================================  ===========  ===========  ============  ===========  =======
Before repair                               0            -71.0 ps     -71.0 ps      -8.68 ns     -
repair_timing -hold -allow_setup_violations 176          +12.0 ps     -85.6 ps      -10.10 ns    106 s
Delay cells at the violating endpoints      184          +12.0 ps     -71.0 ps      -8.68 ns     297 s
=========================================  ===========  ===========  ============  ===========  =======

The endpoint repair (``repair_endpoint_hold`` in ``flow/backend_settings.tcl``) puts HB1 to HB4 delay
cells in front of the violating endpoint pin alone, and only where that pin's own setup slack at SS
covers two and a half times the missing hold plus 20 ps. It left no endpoint to the general repair and
did not move setup. The tree and global-route stages now run it first, and then
``repair_timing -hold -allow_setup_violations`` for whatever it leaves.

2. Clock buffer flavour
=======================

The tree alone (no macro hook-up, no balancing, no repair) was built three times on the main run's
detailed placement, with the stage's clustering settings (24 sinks, 40 um). Arrivals are those of the
register clock pins, placement parasitics, clock wires on M5.

======================  ============  =========  ============  ==========  ============
Clock buffers            core_clk SS   min..max   1st..99th     lite_clk    Buffers
                         mean                     percentile    SS mean
======================  ============  =========  ============  ==========  ============
LVT (r07 setting)        482.7 ps      428..544   435..521      146.5 ps    not counted
SLVT                     418.4 ps      373..452   383..449      130.2 ps    1,748
SLVT, -balance_levels    418.4 ps      373..452   383..449      130.2 ps    not counted
======================  ============  =========  ============  ==========  ============

SLVT buffers cut the mean insertion by 64 ps and the 1st-to-99th percentile spread from 86 to 66 ps, so
the tree stage now builds with BUFx4, BUFx8 and BUFx12 in SLVT. ``-balance_levels`` changed nothing and is
not used. The 1,748 clock buffers are about 1.2% of the standard cells against the 32% SLVT limit.

The r07 stage reported 630 ps of mean insertion after its repair, against 483 ps here for the bare
LVT tree. The difference was not traced in this run.

3. Global route on the first tree
=================================

The global-route stage (``flow/global_route.tcl``, four threads) ran on the r07 tree database:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          7672296       1215501           15.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 934194 um
   after global route
   worst slack max -99.67
   worst slack min -67.87
   tns max -17391.33

There is no overflow on any layer and the block uses 16% of its tracks (M2 35%, M3 26%). The setup
repair that followed, on global-route parasitics, had not finished its first pass 26 minutes later and
was stopped. The stage now repairs only design rules and hold; setup is repaired after the tree and on
extracted parasitics after detailed routing.
