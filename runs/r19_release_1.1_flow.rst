.. =============================================================================
.. r19_release_1.1_flow.rst : second release 1.1 attempt, the lane mapped apart
.. =============================================================================

=====================================================
r19 Second release 1.1 attempt, the lane mapped apart
=====================================================

Run r19 is a fresh clone of commit 5cfca7b (RTL frozen at 9d293a2) with an empty ``build/``, running
``make place``, ``make cts``, ``make route``, ``make finish`` and ``make signoff`` in turn at the Makefile's
pinned thread counts. It differs from run r18 only in synthesis: the lane carries ``keep_hierarchy``, so
ABC maps it apart from the rest of the block, and ``flow/flatten.tcl`` flattens the netlist before the
database is made (``runs/r18_carry_save_lane.rst``).

1. Synthesis and floorplan
==========================

The flattened netlist equals the trial s9 of run r18 cell for cell, and every cell has the name of a flat
synthesis (no ``/`` in any name). The ORFS statistics and the floorplan stage's report:

.. code-block:: text

   Chip area for module '\wc_lane$westerly_chest.u_output_lanes.g_lane[0].u_lane': 6269.312520
   Chip area for module '\westerly_chest': 17038.511660
   Chip area for top module '\westerly_chest': 23307.824180
   cells 15740 um2, scan 1226, hold 289 (794 macro inputs), macros 7725
   start utilisation 52.9% of an L of 47201 um2 (core box 293.652 x 196.020 um), target 53%

The cells fill the L to 52.9%, since the outline was derived from this same netlist
(``scripts/size_outline.py``). Setup at SS with ideal clocks and no wires, by unit: lane 74.4 ps,
correlator 167.0, solver 172.0, solve stage 173.7, against 130.5, 151.1, 159.3 and 145.4 for release 1.0.

2. Placement
============

``signoff run --early`` on the stitched placement passed (placement, sdc 21 of 21, constrained 19 of 19,
exceptions 3 of 3), and ``scripts/check_floorplan.py`` passed on the legal placement, with 16,821 scan
flops in eight chains. Setup at SS by stage against runs r18 and r16 is given in the table below.

======================  ===============  ===============  ===============
Stage                   r19 WNS (ps)     r18 WNS (ps)     r16 WNS (ps)
======================  ===============  ===============  ===============
Global placement        +7.0             -68.6            +4.0
Detailed placement      +0.2             -36.7            +6.1
Clock tree              +5.1             -50.1            not recorded
Global route            -44.8            -79.6            -32.2
======================  ===============  ===============  ===============

Before its sizing, the detailed placement stage missed on two ``pilot_sum`` endpoints only (-7.9 ps,
TNS -10.9 ps), and two resized cells closed them. Stage times at 12 threads: synthesis and floorplan
14 minutes, global placement 35, legal placement 2.

3. Clock tree and global route
==============================

The tree stage ended at +5.1 ps of setup and +5.0 ps of hold, with 3,451 endpoint hold cells (r16:
3,429). Its own report of register arrivals at SS and FF:

.. code-block:: text

   repaired core_clk ss registers 16712 min  384.9 mean  421.9 max  450.8 skew  66.0, macros  429.1 to  454.7
   repaired both     ss skew  66.0
   repaired core_clk ff registers 16712 min  242.6 mean  265.3 max  284.7 skew  42.2, macros  269.8 to  293.7
   repaired both     ff skew  47.0

Global route left no overflow on any layer and 904 mm of wire, and setup fell to -44.8 ps (TNS -1,941 ps)
on the router's parasitics, 12.6 ps behind release 1.0's -32.2 ps. In r16 the extraction after detailed
routing gave back 24 ps, the routed ECO 5 ps and the Vt swaps 8 ps. Stage times: tree 24 minutes, global
route 18.

4. Detailed route and the routed ECO
====================================

Detailed routing ended with 0 router violations after 47 minutes (30,170 markers in the first pass,
against 31,849 in r16). The ECO stage extracts the routed block first, and its figures before any repair
were:

.. code-block:: text

   before ECO: setup -13.8 ps (TNS -20.1), hold -1.5 ps (TNS -2.2), slew 21, capacitance 0, router markers 0

r16 had -7.9 ps and +1.0 ps here. The ECO's detailed route then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_output_lanes.u_window.window\[439\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 235 DRT-1231

The stage already retried a DRT-1231 with the named net's wires destroyed, but read the net's name only,
and this message names the pin. Commit 784d650 takes the net from a named pin too (``net10395``, a scan
enable buffer net with 14 pins, found from the message above on the routed database) and the stage was
started again on the same routed block.

In the second start the router met the same DRT-1231, the stage destroyed the wires of ``net10395`` and
ran the router again, and that route went past pin access into its optimization passes (32 markers in
the latest pass when this record was written), so the fix was exercised on the full block.

5. After the retry
=================

The second start finished the ECO on its machine: after the ECO setup -2.6 ps, hold +5.7 ps, slew and
capacitance 0, but 32 router markers (13 shorts, 12 end-of-line keep-outs, 3 end-of-line spacing, 3 metal
spacing, 1 cut spacing) on 22 signal nets, present through all 64 router passes. The Vt stage made one
swap (+5.2 ps), and the final stage ran. A probe that loaded the ECO's database in a fresh session,
destroyed the wires of those 22 nets and ran the router again went from 102 markers to 0 in three passes.
The machine was then replaced and the build was lost, so r19 has no sign-off run; run r20 repeated it
from a clean clone (``runs/release_1.1.rst``).
