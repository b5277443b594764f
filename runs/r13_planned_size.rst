.. =============================================================================
.. r13_planned_size.rst : the planned cell count brought to the runs
.. =============================================================================

==============================================
r13 The planned cell count brought to the runs
==============================================

1. Cause
========

The plan estimated about 48,000 placed cells with 15,000 cells a lane (review finding DR-7), and section
4.5 of the specification still gave the quick Yosys counts of r01 (86,500 cells at LANES = 1). The block
has never come near them. Run r10 synthesised the frozen RTL to 134,926 cells and placed 153,704 after
routing, and ``scripts/check_targets.py`` reported the placed count against 48,000 only as information
(``INFO placed cells 153704 against the planned 48000 (+220.2%)``). The size limit now rests on 135,000
synthesised cells at one lane, and the outline is fixed at the size that r10's synthesis gave it.

2. Runs
=======

Run r11 is the flow's synthesis of the current RTL at LANES = 1, the first stage of the whole run in
``build/flow/main`` (log ``build/flow/main-synth.log``). Its RTL differs from r10's only in the TRS
correlator, whose 16x16 products are now formed from four 16x4 nibble products summed in the pair stage.
The ORFS statistics of both runs:

.. code-block:: text

   r10   134935 2.49E+04 cells     16796  4.9E+03   DFFHQNx1_ASAP7_75t_L
         Chip area for module '\westerly_chest': 24870.377360
   r11   136450 2.51E+04 cells     17052 4.97E+03   DFFHQNx1_ASAP7_75t_L
         Chip area for module '\westerly_chest': 25084.557560

Both counts include the nine macros. The flat netlists were counted by unit with
``python3 scripts/unit_positions.py build/flow/r10/1_synth.v`` and the same on
``build/flow/main/1_synth.v``. Only registers, clock gates and macros keep their hierarchical names, so
every unnamed cell goes to the unit of the nearest named cell in its fan-out. Logic shared by two units is
counted once, with the nearer one. The results are given in the table below.

==============================================  ==========  ==========  ==========
Unit                                            r10         r11         Change
==============================================  ==========  ==========  ==========
Lane products (40)                              51,482      50,503      -979
Lane operand copies, sums and narrowing         18,444      18,799      +355
Tap window and position taps                    8,611       8,612       +1
Output FIFO and port registers                  3,828       3,829       +1
Beat sequencer                                  481         479         -2
TRS correlator                                  18,857      20,740      +1,883
Register block and AXI4-Lite port               10,379      10,379      0
Doppler solver                                  9,785       10,004      +219
Solve stage and bank control                    8,808       8,843       +35
Slot buffers and slot control                   2,950       2,947       -3
Pilot input                                     1,270       1,275       +5
Resets and tied outputs                         31          31          0
Synthesised block                               134,926     136,441     +1,515
==============================================  ==========  ==========  ==========

A product takes 1,287 cells in r10 and 1,263 in r11, against about 790 in the quick run of r01, which had
neither the split into two registered halves (r03) nor the flow's barred small cells. The lane's RTL did
not change between r10 and r11, so its 979 fewer product cells are the mapper's own variation.

The cells that the back end adds were counted in r10's final DEF by the name prefix of each tool's
insertions: synthesis names (a number, or a unit path) for the netlist's own cells, ``place`` for the
placement buffers, ``input`` and ``output`` for the port buffers, ``load_slew``, ``rebuffer``, ``wire``,
``clone`` and ``split`` for repair, ``clkbuf``, ``delaybuf`` and the root delay cells for the tree, and
``hold_endpoint`` for the endpoint hold cells. Of the 134,926 synthesised cells, 127,461 were left in the
detailed placement and in the final database, so 7,465 synthesis buffers were removed by the
timing-driven placement, which inserted 9,961 buffers of its own (9,956 remain at the end). The sum is the
153,704 cells that ``check_targets.py`` counts.

3. Corrected plan
=================

Section 4.5 of the specification now derives the count from the products of a lane to the synthesised
and placed totals, and derives the fixed outline from r10's synthesis at 53%. The plan before and after is
given in the table below.

==============================  ======================  ==========================  ==================
Figure                          Plan before             Measured                    Plan now
==============================  ======================  ==========================  ==================
Cells a lane product            about 790 (r01 quick)   1,287 (r10), 1,263 (r11)    1,263
Cells a lane                    15,000 (DR-7)           69,926 (r10), 69,302 (r11)  69,302
Synthesised cells               86,500 (r01 quick)      134,926 (r10), 136,441      135,000
                                                        (r11)
Placed cells                    about 48,000            153,704 (r10)               154,000
Size limit of sign-off          96,000                                              270,000
Die                             sized at each run       63,326 um2 (r10)            fixed, at most
                                                                                    63,400 um2
==============================  ======================  ==========================  ==================

With the fixed core box the floorplan stage of the whole run reports the r11 netlist at 53.4%:

.. code-block:: text

   cells 17517 um2, scan 1243, hold 289 (794 macro inputs), macros 7725
   start utilisation 53.4% of an L of 50124 um2 (core box 302.670 x 201.960 um), target 53%

4. Placed-cell check
====================

``scripts/check_targets.py`` now fails a final database with more than 5% over the planned 154,000
placed cells. On r10's final database (``python3 scripts/check_targets.py build/flow/r10``) the item
passes:

.. code-block:: text

   PASS placed cells             153704 against the planned 154000 (135000 synthesised, 19000 added by the back end), -0.2%, limit +5%
   TARGETS FAIL: 2 failed

The two failures are the skew items of r10. As the bad input, a copy of r10's final database with 12,000
unplaced BUFx2 cells added in OpenROAD was written to ``build/docs_dev/bad_run`` with r10's target report
beside it. ``python3 scripts/check_targets.py build/docs_dev/bad_run`` failed on the new item, with exit
status 1:

.. code-block:: text

   PASS SLVT share               11339 of 165704 cells, 6.8%, limit 32%
   FAIL placed cells             165704 against the planned 154000 (135000 synthesised, 19000 added by the back end), +7.6%, limit +5%
   TARGETS FAIL: 3 failed

5. Not checked
==============

The placed count of the r11 netlist is not known until the whole run in ``build/flow/main`` finishes. Its
detailed placement holds 134,199 cells against r10's 137,842 at the same stage, because the timing-driven
placement removed 7,736 synthesis buffers and inserted 5,074 of its own (r10: 7,465 and 9,961). With r10's
additions after placement (15,862 cells) it would end near 150,100, 2.6% under the plan. The hold cells,
the least steady part of the additions, depend on the clock tree of that run. The unit counts rest on the
nearest-fan-out rule above, and no other split of shared logic was tried.
