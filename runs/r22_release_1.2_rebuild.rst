.. =============================================================================
.. r22_release_1.2_rebuild.rst : release 1.2 rebuilt from a clean checkout
.. =============================================================================

==================================================
r22 Release 1.2 rebuilt from a clean checkout
==================================================

Run r22 is a fresh clone of commit 3bee8f7, the release 1.2 commit, whose design, constraints and flow
are those of 17b4f7b (RTL frozen at b80a511), with ``build/`` a link to an empty folder. It ran ``make
signoff`` once, with nothing copied in and nothing restarted, at the Makefile's pinned thread counts
(synthesis and placement 12, clock tree 10, route 12, routed ECO 14, Vt swaps, final stage and views 12,
``signoff run`` 14). No file of the project changed for it.

1. Sign-off
===========

``make signoff`` ended in SIGNOFF PASS with 28 checks, and the project's own sign-off scripts passed,
in 2 h 11 min wall clock at a peak of 24.7 GB:

.. code-block:: text

   10:09:31 SIGNOFF PASS westerly_chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   10:15:01 SCAN SHIFT PASS: 8 chains, 17126 scan flops, 2495 cycles
   10:15:06 XCHECK PASS
   10:15:25 TARGETS PASS: 0 failed

Its ``--record`` rewrote ``runs/signoff.csv`` without a change. The release run, ``signoff run
signoff/westerly_chest.toml --release -j 14 --out build/signoff/release`` in a second fresh clone of
3bee8f7 with its ``build/`` a link to r22's, ended in SIGNOFF PASS with 29 checks in 28 min 47 s:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1424 s
   PASS  routing      6 of 6 items passed, 1715 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS westerly_chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Stages
=========

The wall-clock time of each stage, from the time stamps of the make log, is given in the table below.

==========================================================  ========
Stage                                                       Minutes
==========================================================  ========
Synthesis                                                   3.8
Floorplan, macros, pins, power grid, scan replacement       1.3
Global placement, timing-driven                             18.8
Scan stitch, detailed placement                             1.0
Clock tree with repair                                      14.4
Global route                                                8.6
Detailed route                                              18.7
Routed ECO                                                  14.8
Vt swaps                                                    3.7
Supply straps, final stage, GDS                             2.7
Hand-off views                                              5.3
``signoff run --record``                                    31.9
Scan shift, four-state reset and target scripts             5.9
==========================================================  ========

3. Against run r21
==================

Every stage from global placement to the Vt swaps printed the slacks of run r21 to the picosecond (global
placement -27.3 ps, detailed placement -16.6 ps, clock tree -21.2 ps, global route -43.6 ps, after the
routed ECO -5.7 ps and hold +5.0 ps, 0 router markers). The final DEF and the final netlist are equal to
r21's byte for byte, the SPEF differs only in its date line, and the GDS only in the date fields of its
library and structure records (151 records, compared by a record-by-record read). Of the 94 figures in
the sign-off report, only the RTL simulation time differs. So the layout picture, the worst paths and
the routed picture of r21 (``runs/r21_paths.txt``, ``runs/r21_layout_routed.png``) show r22's layout too;
the unit picture ``doc/layout.png`` and the bench tables of ``doc/bench_results.rst`` were written again
from r22.

=============================  ======================================
Figure (sign-off report)       r22
=============================  ======================================
Setup, func, SS / TT / FF      +5.1 ps / +253.2 ps / +294.8 ps
Hold, func, SS / FF            +9.9 ps / +5.7 ps
Static drop, VDD / VSS         1.91% (13.4 mV) / 1.36% (9.5 mV)
Power, bench workload, TT      64.69 mW (estimate)
cell_area_um2                  18,114.4 um2
Wire length                    713,062 um
Bench cycles, throughput       175,205, 100.01%
=============================  ======================================

4. Not checked
==============

- The GDS of r22 was compared with r21's record by record, not by a layout XOR; the drc and lvs checks
  of r22's own sign-off and release run read r22's GDS.
- The drop below M7 was not analysed.
