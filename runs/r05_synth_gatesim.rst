.. =============================================================================
.. r05_synth_gatesim.rst : testbench on the synthesised netlist
.. =============================================================================

========================================
r05 Testbench on the synthesised netlist
========================================

1. Run
======

The sign-off gate simulation was run on the synthesised netlist of run r03 (``build/flow/l2/1_synth.v``,
135,419 cells, RTL of commit 41a1ac8) through a scratch copy of the configuration whose ``files.synth``
pointed there. Each of the twelve testbench runs was simulated from three random starts and from all
ones, with cells from Liberty, the kit's clock gate and the corrected fakeram models.

.. code-block:: text

   synth/case=workload,seed=1 pass passes from seed1, seed2, seed3, ones
   synth/case=resets,seed=11 pass passes from seed1, seed2, seed3, ones
   OPEN  gatesim      12 of 13 items passed, 504 s

2. Result
=========

All twelve runs pass on the synthesised netlist from every start. The thirteenth item, the final netlist,
could not run, because no routed database of the full design exists yet. It stays in the pending list.
The netlist of the later commit that gave each correlator term its own sample copy has not been
simulated.
