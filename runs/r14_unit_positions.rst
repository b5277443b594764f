.. =============================================================================
.. r14_unit_positions.rst : unit positions and the broadcast paths
.. =============================================================================

==========================================
r14 Unit positions and the broadcast paths
==========================================

1. Question
===========

Review finding DR-8 moved the Doppler solver to the south-east leg and gave the lanes the west leg up to
x = 95 um, and the floorplan section of the specification still places them there. No region was ever
given to the placer. Since r03, with LANES = 1, the lane has spread over most of the L and the solver has
sat in the west leg. Two risks of the requirements depend on these positions: the phasor and the Wiener
set must reach the lane's multipliers every cycle from the solver's slot buffers, and the equalizer's
registered ready must reach the output stage's enables and clock-gate enables at the next edge. This
record decides between regions from the data flow and the placer's own positions, from the routed and
extracted run r10.

2. Positions
============

``doc/unit_positions.png`` shows the detailed placement of r10 and of the whole run in
``build/flow/main`` (r11 netlist), each cell in the colour of its unit. It was made from DEFs written by
OpenROAD (``write_def``) from each ``3_3_detail_place.odb``:

.. code-block:: text

   $PYTHON_EXE scripts/unit_positions.py build/docs_dev/r10_3_3_detail_place.def build/docs_dev/r11_3_3_detail_place.def \
       -o doc/unit_positions.png -t "r10, detailed placement" -t "r11, detailed placement"

The same command gives each unit's centroid and the span of its middle 80% of cells, in core
coordinates, as the table below gives.

========================  ===============  ===============  ================  ================
Unit                      Centroid, r10    Centroid, r11    x 10% to 90%,     y 10% to 90%,
                          (um)             (um)             r10 (um)          r10 (um)
========================  ===============  ===============  ================  ================
Lane tap products         175, 62          170, 59          88 to 281         22 to 92
Lane rotation products    41, 142          50, 135          9 to 72           108 to 168
Lane, other               139, 84          137, 83          46 to 274         38 to 132
Tap window and taps       72, 39           67, 42           11 to 226         12 to 65
Output stage              19, 125          20, 124          2 to 36           112 to 138
Register block            38, 36           36, 40           9 to 69           7 to 68
Slot buffers              105, 111         119, 115         82 to 137         95 to 129
Doppler solver            54, 105          63, 108          10 to 98          81 to 149
TRS correlator            91, 175          80, 177          43 to 132         151 to 196
Solve stage and banks     193, 85          226, 83          154 to 229        30 to 107
Pilot input               200, 108         207, 107         125 to 253        101 to 111
========================  ===============  ===============  ================  ================

The two placements differ in detail only. The placer split the lane along its own data flow, and the
register groups of r10's final DEF lie in order from the bank row to the estimate pins, as the table
below gives.

================================  ========  ===============
Registers (r10, final)            Count     Centroid (um)
================================  ========  ===============
Bank read data                    154       216, 31
Tap window                        1,031     185, 50
Lane pilot copies                 512       177, 60
Lane tap products                 1,280     176, 62
Lane tap terms, sums, estimates   684       154, 85
Slot buffer phasors               1,344     106, 122
Lane rotation registers           96        45, 138
Lane rotation products            320       41, 142
Lane rotation terms, sums, beat   288       29, 135
Output FIFO entries               1,072     18, 126
Estimate port registers           128       9, 124
================================  ========  ===============

The Wiener table in the register block (34, 35) feeds the position taps (54, 39), which feed the lane's
tap registers by the bank row (165, 58). The solver lies between the correlator, whose lag sums it reads,
and the slot buffers, which it writes.

3. Broadcast paths at SS
========================

Sign-off of r10 (``signoff run``, func mode, SS, 5% OCV) wrote the worst path of every endpoint to
``build/signoff/westerly_chest/timing/func/SS/sta.tsv``, which was copied to ``build/docs_dev/r10_signoff``
before the next sign-off run. Its worst setup slack on the broadcast endpoints is given in the table
below.

===========================================  =========  =======================================  ==========
Endpoints                                    Count      Worst startpoint                         Slack (ps)
===========================================  =========  =======================================  ==========
Lane rotation registers (phasor)             96         ``u_slot_control.lane_buffer``           171.5
Lane set registers (Wiener set)              4          ``u_slot_control.lane_buffer``           308.5
Position taps (Wiener table)                 384        ``u_sequencer.position_index[1]``        235.6
Lane tap registers                           384        ``u_lane.fetch_set[0][2]``               196.7
Lane rotation products                       320        ``u_lane.rotation[30]``                  2.1
Lane tap products                            1,280      ``u_lane.pilot[7]``                      6.3
tvalid register (registered ready)           1          ``m_axis_est_tready`` port               177.1
Output stage counters and pointers           16         ``u_output.count[0]``                    436.5
Output stage clock-gate enables              9          ``stage[15]``                            494.2
===========================================  =========  =======================================  ==========

.. code-block:: text

   slack	max	setup	0	0.171466	u_output_lanes.g_lane[0].u_lane.rotation[49]$_DFF_P_/D	u_slot_control.lane_buffer$_SDFFE_PP0P_/QN
   slack	max	setup	0	0.002091	u_output_lanes.g_lane[0].u_lane.rotation_partial[1][138]$_DFF_P_/D	u_output_lanes.g_lane[0].u_lane.rotation[30]$_DFF_P_/QN
   slack	max	setup	0	0.177105	u_output_lanes.u_output.m_axis_est_tvalid$_SDFF_PP0_/D	m_axis_est_tready

A table keeps one path an endpoint, so the paths from the phasor registers themselves and from the
registered ready were timed again in one OpenROAD session (two threads) on r10's final database, with the
SS libraries loaded as the flow's ``load_corners`` does, r10's ``6_final.spef`` and the SDC. Its worst
slack (``worst slack max -24.24``) is the final stage's. Its worst paths are given in the table below.

===========================================  =============================================  ==========
From                                         To                                             Slack (ps)
===========================================  =============================================  ==========
Slot buffer phasors                          Lane rotation registers                        524.4
Slot buffer select                           Lane rotation registers                        171.5
Lane rotate symbol                           Lane rotation registers                        185.7
Slot buffers                                 Lane set registers                             546.4
Wiener table                                 Position taps                                  612.1
Position taps                                Lane tap registers                             432.3
tvalid register                              ``reserved[4]`` (credit of the lanes)          485.3
tvalid register                              Head clock-gate enable                         596.2
tvalid register                              Read pointer, count                            630.5
===========================================  =============================================  ==========

The worst phasor path starts at the slot buffer select, which fans out to the phasor select of every
bit, and not at the phasor registers. It crosses from the slot control at (94, 95) to a rotation register
at (9, 150) through an inverter, four placement buffers and four gates, the last wire taking 25 ps:

.. code-block:: text

    13   10.7  139.3  122.2  617.7 ^ u_slot_control.lane_buffer$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    86   64.5   76.5   67.6  867.5 v place19986/Y (BUFx10_ASAP7_75t_L)
     2   16.3   58.7   34.3 1178.5 v place13920/Y (BUFx3_ASAP7_75t_L)
                90.7   25.3 1203.8 v u_output_lanes.g_lane[0].u_lane.rotation[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             171.5   slack (MET)

The lane's tightest paths are its multiply stages. The worst, from a rotation register to a rotation
product, runs through 24 cells after the register, and only the first of them, a placement buffer,
drives more than 5 fF.

The same paths were timed on the two detailed placements, with placement parasitics and ideal clocks at
SS (one OpenROAD session a database, two threads, the libraries and SDC as the flow's ``load_timing``
reads them). The worst slack of each session matches its stage log (-43.60 ps for r10, +6.06 ps for r11).
The results are given in the table below.

===========================================  ==============  ==============
Endpoints (worst path)                       r10 (ps)        r11 (ps)
===========================================  ==============  ==============
Lane rotation registers                      231.1           328.0
Lane set registers                           294.1           377.3
Position taps                                385.7           320.5
Lane tap registers                           293.2           354.8
Lane rotation products                       -6.2            36.7
Lane tap products                            -6.5            31.0
Ready port to the tvalid register            310.6           317.9
Output stage, from the tvalid register       510.3           468.3
Output stage clock-gate enables              670.1           522.4
===========================================  ==============  ==============

4. Decision
===========

No region is set, and the placer's own positions are kept. DR-8 is closed on this run.

The placer serves the data flow better than the plan's regions. The tap products sit by the bank row and
the tap window that feed them, and the rotation products by the output FIFO and the estimate pins. Every
broadcast path has at least 171 ps of setup slack at SS on the extracted r10 block, and the registered
ready reaches the output stage with at least 177 ps. The credit scheme of the output FIFO keeps the ready
out of the lanes, so its fan-out stays in the output stage by the west edge. The r11 placement keeps the
same positions, with at least 318 ps on every broadcast and ready path at placement.

The planned west-leg region cannot hold what the plan puts in it. At x 0 to 95 and y 44 to 155 it has
10,545 um2, and the lane, its window and taps, the sequencer and the output stage take 10,423 um2 of cells
in r10 (99%) and 10,254 um2 in r11 (97%), against the 80% to which the repair is capped.

The solver in the west leg costs nothing. Its writes to the slot buffers have 456 ps of slack and its
worst path (2.8 ps, ``u_doppler_solver.peak.weak_limit``) lies inside it.

The regions table in the floorplan section of the specification still gives the first floorplan and the
plan's regions, not these positions, and is left for a change of that section.

5. Not checked
==============

The broadcast paths of the r11 netlist were timed only on its placement, because its run had not
reached the clock tree. Only setup at SS was read. No run with regions was made, so the region option is
judged from its area alone. Hold on the broadcast paths, and the TT and FF corners, were not looked at.
