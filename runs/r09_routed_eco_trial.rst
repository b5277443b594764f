.. =============================================================================
.. r09_routed_eco_trial.rst : the routed ECO stage on the trial netlist
.. =============================================================================

=========================================================
r09 The routed ECO stage on the 54,000-cell trial netlist
=========================================================

The ECO stage (``flow/eco.tcl``) had never run. It was tried twice, three threads, on the routed
database of the 54,000-cell netlist that brought the back end up (be01,
``build/flow/be-dev/quick_5_2_detail_route.odb``). That netlist misses setup by 484 ps, so it tests
the stage's mechanics, not its figures.

1. Setup repair with the router's incremental mode open
=======================================================

.. code-block:: text

   before ECO: setup -483.9 ps, hold -97.2 ps, router violations -1
   [WARNING RSZ-0075] makeBufferedNet failed for driver coef\[11\]$_DFFE_PP_/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'coef\[7\]$_DFFE_PP_/QN' and net '_01220_' at grid (34485, 57285): found route to 1 pins, expected 3
   Error: eco.tcl, 117 RSZ-0074

Between ``global_route -start_incremental`` and ``-end_incremental``, ``repair_timing -setup`` reads
parasitics from global routes that it has not yet rebuilt for the nets that it changes. The stage no longer
repairs setup. Hold is repaired by the endpoint delay cells of r08, with no new parasitics estimated
between passes.

2. Hold by endpoint delay cells, then the router again
======================================================

.. code-block:: text

   endpoint hold pass 1: 1085 delay cells
   endpoint hold pass 2: 249 delay cells
   endpoint hold pass 3: 64 delay cells
   endpoint hold: 1398 delay cells, 0 endpoints left to repair_timing
   ECO changed 1398 cells on 2215 nets
   [INFO DRT-0157] Number of guides:     584390
       Completing 60% with 901396 violations.

The legalizer moved only the new cells (largest move 24.5 um). The router then read guides for every
net, not only the 2,215 whose wires were taken off, and its first pass reported 901,396 markers at 60%,
against 8,773 at the end of the first pass of the original route. The run was stopped there. The cause
was not found in this run.

3. What the stage does now
==========================

The ECO stage repairs hold only, and runs the router again only when it added cells. Markers that the
full route leaves are not routed again and stand as a miss. A routed ECO that works at full size is open.
