.. =============================================================================
.. r15_routed_eco.rst : the routed ECO stage at full size
.. =============================================================================

=====================================
r15 The routed ECO stage at full size
=====================================

The ECO stage (``flow/eco.tcl``) repairs the routed block and routes again only what it changed. It ran
once, at six threads, on a copy of the r10 routed database (``5_2_detail_route.odb``) in
``build/eco_dev/run``. The cause of the r09 failure was first found on the ORFS ``gcd`` example for ASAP7,
routed by the stock flow in ``build/eco_dev/gcd``. Five HB2 delay cells went in front of register inputs,
the unchanged cells were locked around the legaliser, the wires of the ten touched nets were destroyed, and
an incremental global route and ``detailed_route`` followed.

1. Cause of the r09 failure
===========================

The routed database keeps the global-route guides of every net (154,620 of 154,628 signal nets in the r10
database, 1,330,169 guides), so the router reads them all and its track assignment covers every net. That
is not the fault, because a net that keeps its wires also keeps them through the router. The fault is the
extraction that r09 ran in the same session before the router. ``extract_parasitics`` rewrites the wire of
nearly every net in memory, ordered from its driver and without the router's patches, and the router then
reads those wires.

The three trials on ``gcd`` are compared in this table.

========================================  ==============================================================
Trial on ``gcd``                          Result
========================================  ==============================================================
Guides kept, no extraction                5 markers after the first pass and none after the fourth.
                                          5 of 438 untouched nets changed.
Guides of untouched nets cleared          4 markers after the first pass and 61 at the 34th. Stopped at
                                          the 900 s limit.
Guides kept, extraction first (as r09)    Patches 507 before and 0 after. 431 of 448 nets rewritten.
                                          The router crashed (signal 11).
========================================  ==============================================================

.. code-block:: text

   patches before: 507
   patches after extraction: 0
   nets whose wire changed in extraction: 431
   Error: _143_ 3 pin not visited #guides = 12
   Error: ctrl.state.out\[2\] 20 pin not visited #guides = 120

2. The stage now
================

A second session of the script extracts the routed database and writes the SPEF. The repairing session
never extracts before its database is written. It estimates every net from placement and reads the SPEF at
SS and FF over the estimates, so that unchanged nets time on extracted parasitics while a net that a repair
changes is estimated again. The SDC is read after the SPEF, because its port budgets count from the mean
clock arrival. Read before it, hold came out at -4.7 ps instead of -3.7 ps.

In a trial session on the same database, ``repair_design`` swapped 87 endpoint delay cells for BUFx2, and
hold fell to -31.6 ps at the TRS macro inputs. The HB cells are therefore dont_touch through the repairs,
and their slow nets get buffers. Hold is repaired to 5 ps, since 1,042 endpoints lie within the earlier
stages' 12 ps and 63 within 5 ps. Setup is repaired by sizing and Vt swaps alone, as rebuffering stopped
on RSZ-0074 in r09. A Vt swap keeps the cell's layout (the pin and obstruction shapes of ten L and SL
masters compared equal), so its wires stay.

.. code-block:: text

   before ECO: setup -24.2 ps (TNS -134.7), hold -3.7 ps (TNS -3.8), slew 89, capacitance 3, router markers 0
   [INFO RSZ-0038] Inserted 244 buffers in 109 nets.
   endpoint hold: 63 delay cells, 0 endpoints left to repair_timing
   [INFO RSZ-0051] Resized 361 instances: 27 up, 0 up match, 0 down, 334 VT
   max displacement           11.7 u
   ECO changed 334 cells on 542 nets

3. Router
=========

Pin access took 23 minutes and the router's passes 34 minutes, with a peak of 25.4 GB. The markers after
each pass fell 1,664, 85, 44 and 0, against 30,415 after the first pass of the full route in r10. Apart
from the 307 new nets and the 235 touched ones, 416 nets (0.3%) came out with other wires.

.. code-block:: text

   [INFO DRT-0084]   Complete 90399 groups.
   [INFO DRT-0267] cpu time = 02:13:23, elapsed time = 00:23:14, memory = 5969.02 (MB), peak = 6013.16 (MB)
   [INFO DRT-0199]   Number of violations = 1664.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:03:24, elapsed time = 00:33:40, memory = 24303.26 (MB), peak = 25411.08 (MB)
   [INFO ANT-0001] Found 0 pin violations.

The stage wrote ``5_3_eco.odb`` and, after extracting it, ``5_3_eco.spef``. The process then ended with no
message and no kernel record, at about the time that the whole run in ``build/flow/main`` started its own
detailed route at twelve threads. Memory is the likely cause, but it was not confirmed. The figures after
the ECO below come from a separate session that read the same database and SPEF at SS and FF, with the SDC
read after the SPEF.

4. Figures
==========

The table gives the stage's own figures on the extracted block. Before the ECO they are the stage's first
report, and after it they are from the separate session (SDC as read, and with scan_en free, which gave
the same figures).

=======================  ===============  ===============
Figure                   Before (r10)     After (r15)
=======================  ===============  ===============
Setup WNS                -24.2 ps         -22.5 ps
Setup TNS                -134.7 ps        -109.7 ps
Hold WNS                 -3.7 ps (SS)     +5.0 ps (FF)
Hold TNS                 -3.8 ps          0.0 ps
Slew misses              89               3
Capacitance misses       3                0
Fanout misses            none set         none set
Router markers           0                0
Design area              28,434 um2       28,462 um2
=======================  ===============  ===============

The setup misses are the correlator's partial products of r10. Three HB cells that r10 left at a macro's
origin still drive 324 to 328 ps of slew against 320 ps:

.. code-block:: text

   hold_endpoint_91035920/Y              320.00  327.74   -7.74 (VIOLATED)
   hold_endpoint_94335953/Y              320.00  325.40   -5.40 (VIOLATED)
   hold_endpoint_122825738/Y             320.00  324.34   -4.34 (VIOLATED)

``repair_design`` judged the buffers that it put on these nets on placement estimates, and the routed wires
came out longer.

The timing checks of the command were run on the ECO database by a copy of the configuration whose
``[files]`` name it (``signoff run build/eco_dev/westerly_chest.toml --only timing -j 2``), which extracts
afresh. They agree with the stage's figures. Hold is met in both modes at every corner (+12.9 ps at SS and
+5.0 ps at FF), and slew and setup remain:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1301 s
           fail slew/func/SS: 3 pins over; worst hold_endpoint_91035920/Y 0.3277 ns (at most 0.32), hold_endpoint_94335953/Y 0.3254 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1315 s
   OPEN  slack        35 of 36 items passed, 1320 s
           fail setup/func/SS: -0.022498 ns (at least 0), u_trs_correlator.stored_im[0][2]$_DFF_P_/QN to u_trs_correlator.partial[0][47]$_DFF_P_/D; 11 of 34664 endpoints miss, by 0.1097 ns in all
   PASS  corners      11 of 11 items passed, 1320 s
   PASS  exceptions   3 of 3 items passed, 3339 s
   PASS  constrained  19 of 19 items passed, 3340 s
   PASS  clocks       16 of 16 items passed, 3340 s
   PASS  sdc          21 of 21 items passed, 3341 s
   figures: period_ns=1 setup_slack_ns=-0.022498 hold_slack_ns=0.004993 timed_endpoints=69692 exceptions=4 excepted_endpoints=8 max_delays_ns=1

The slack and electrical rows of the pending list still describe r10 and do not yet match these figures.

5. Not checked
==============

- The stage's last section (its own figures after the ECO) did not run to its end, as described above.
- The retry on DRT-1231 was not exercised, since the router did not stop. The net name is taken from the
  message text, whose form was not seen on this machine.
- The final stage (fill, ``6_final``), GDS and every check of the command outside its timing group were
  not run on the ECO database. The timing run read the synthesised netlist and GDS of r10 beside it.
- The stage ran once. It was not repeated from a clean start, nor on a database whose delay cells lie at
  their pins (commit 8bd9c7c).
