.. =============================================================================
.. r16_clean_signoff.rst : the whole flow and sign-off from a clean checkout
.. =============================================================================

==================================================
r16 Whole flow and sign-off from a clean checkout
==================================================

A fresh clone of main, with its own empty ``build/``, ran ``make`` from synthesis to GDS, ``make views``
and ``make signoff``. The clone started at commit 1c96bb6 and was brought forward by ``git pull`` between
stages, each time before the first stage whose input changed:

===============  ================================================================  =====================
Commit           Change                                                            Stages it reached
===============  ================================================================  =====================
1c96bb6          RTL of commit 17ecf59, flow of r11 with the Vt-swap fix of        synthesis to 5_3_eco,
                 commit 17272bd                                                    first 5_4_eco_vt
2ee6b43          Target report counts the macro clock pins (``flow/finish.tcl``)   6_final and after
5b644aa          Vt swaps applied in a second session (``flow/eco_vt.tcl``)        5_4_eco_vt and after
90c542c          Empty pending list                                                sign-off
===============  ================================================================  =====================

Each stage stamp is the content hash of the stage's inputs, and none of the later commits changed an input
of a stage that had already run, so a clean checkout of 90c542c gives the same stamps. Synthesis to
detailed placement ran at twelve threads, the tree at ten, global and detailed route at twelve, the ECO at
fourteen and the stages after it at twelve: the counts of r11.

1. Stages
=========

Every stage report up to the ECO's output equals r11's, line for line where compared: synthesis with the
same 17,517 um2 of cells and 53.4% starting utilisation, 3.95 ps and 6.06 ps of setup slack after global
and detailed placement, the same tree (3,429 endpoint hold cells, mean core_clk insertion 445.7 ps at SS),
-32.19 ps at global route, no marker after detailed route and the same ECO (``runs/r11_second_full_pass.rst``,
sections 1 to 4). Times on this machine, from the databases' write times:

============================  ========
Stage                         Minutes
============================  ========
Synthesis                     10
Floorplan to scan replace     3
Global placement              34
Scan stitch, detail placement 3
Clock tree                    32
Global route                  21
Detailed route                65
Routed ECO                    35
Vt swaps (second start)       10
Final stage and GDS           6
============================  ========

2. The Vt-swap stage lost 32 wires again
========================================

The Vt-swap stage of commit 17272bd no longer ended the incremental global route, and it checks that no
net loses its wires. On this run that check stopped the stage:

.. code-block:: text

   before Vt swaps: setup -2.8 ps (TNS -5.6), hold 5.1 ps, slew 0, capacitance 0
   [INFO RSZ-0051] Resized 11 instances: 0 up, 0 up match, 0 down, 11 VT
   Vt swaps: 11 cells
   [ERROR FLW-0071] 32 nets lost their wires in the Vt swaps

So the wires are not lost when the incremental route ends but while the resizer swaps: the global router,
which the swaps need set up (without it the first swap crashed in ``GlobalRouter::addDirtyNet``), drops
the wires of the nets that a swap marks dirty. The diagnosis of r11 was wrong in that point, and the
check caught it on the full block before sign-off did.

The fix (commit 5b644aa) splits the stage. The first session lets the resizer choose the swaps on the
ECO's extraction and writes them to ``5_4_eco_vt.swaps``; a second session reads the routed block afresh,
applies the list with ``dbInst swapMaster``, which leaves the wires alone, checks that each cell kept its
footprint and every net its wires, and times the result:

.. code-block:: text

   Vt swaps chosen: 11 cells, listed in 5_4_eco_vt.swaps
   Vt swaps applied: 11 cells
   after Vt swaps: setup 5.2 ps (TNS 0.0), hold 5.1 ps, slew 0, capacitance 0

The final stage then timed the block on its own extraction at ``worst slack max 5.25`` and
``worst slack min 5.09``. The worst paths at SS and FF are in ``runs/r16_paths.txt``, the routed wires in
``runs/r16_layout_routed.png`` and the units in ``doc/layout.png``.

3. The project's own scripts
============================

``make signoff`` ran them after the sign-off command, on the same files, and ended with status 0:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 17050 scan flops, 2484 cycles       (chains 0 to 6: 2420 flops, chain 7: 110)
   XCHECK 6000 cycles, 22 pilot beats accepted, 168 estimate beats
   PASS: no control output is X or Z after reset
   TARGETS PASS: 0 failed

``scripts/check_targets.py`` now reads the macros' clock pins from the final stage's target report and
counts them in each clock's skew and in the skew across both clocks (commit 2ee6b43). Before the run it
was seen to fail on edited reports: a macro 120 ps early failed core_clk and both-clock skew at SS, a
missing macro line failed the macro pin count and a garbled line failed the report. On the final
database:

.. code-block:: text

   PASS skew core_clk ss         56.7 ps over 16941 registers (376.9 to 433.6 ps, mean 406.6 ps) and 9 macro clock pins (405.9 to 415.1 ps)
   PASS skew both ss             70.1 ps across core_clk and lite_clk, registers and macros, limit 80 ps
   PASS skew core_clk ff         31.4 ps over 16941 registers (241.6 to 273.0 ps, mean 256.6 ps) and 9 macro clock pins (255.9 to 262.3 ps)
   PASS skew both ff             31.4 ps across core_clk and lite_clk, registers and macros, limit 80 ps
   PASS SLVT share               11782 of 141477 cells, 8.3%, limit 32%
   PASS placed cells             141477 against the planned 154000 (135000 synthesised, 19000 added by the back end), -8.1%, limit +5%
   PASS L core utilisation       55.1% of 50144 um2 (cells, taps and macros), repair limit 80%
   PASS signal layers            0 signal nets above M7 []
   TARGETS PASS: 0 failed

4. CI on a clean clone
======================

``.ci/run`` ran on a second fresh clone of commit 1c96bb6 with an empty HOME, at the same time as the
flow of this run (twelve threads), so the machine's 15 cores were oversubscribed while both placed. It
passed (``rc=0``) in 3,665 s, 61 minutes, against the 20-minute aim. The function checks (lock, design,
bench, coverage, mutants at four threads) ended after 443 s, beside the flow; the rest is the flow at ten
threads, taken from the databases' write times:

============================  ========
Step                          Minutes
============================  ========
Synthesis                     17
Floorplan to scan replace     3.5
Global placement              33
Scan stitch, early checks     2
Detailed placement            1.5
Early sign-off, floorplan and
four-state checks             4
============================  ========

Synthesis and the timing-driven global placement of the full block take 50 of the 61 minutes; in this
run's own flow, beside the CI and at twelve threads, the same two steps took 44. The 20-minute aim cannot be
met while CI places the full-size block; the item stays open. That run shared the machine with the flow.

A second CI run, on a fresh clone of commit 237c848 with an empty HOME and nothing else running on the
machine, passed (rc=0) in 3214 s, 54 minutes. Synthesis took 17 minutes beside the
function checks, and global placement 29. The 20-minute aim stays unmet for the reason above.

5. Sign-off
===========

``make -j6 views THREADS=2`` wrote the views in three minutes, and ``make signoff SIGNOFF_CORES=14
THREADS=12`` ran ``signoff run signoff/westerly_chest.toml --record -j 14`` in 78 minutes, with an
empty pending list. The clone lies outside the project's parent folder, so the command found no locked
limits beside it and gave lock N/A; the release run (section 6) compared them. The check lines are the
command's own:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 104 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  crossings    4 of 4 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  gatesim      24 of 24 items passed, 767 s
   PASS  placement    4 of 4 items passed, 1266 s
   PASS  grid         7 of 7 items passed, 1440 s
   PASS  lvs          7 of 7 items passed, 1632 s
   PASS  drc          3 of 3 items passed, 1782 s
   PASS  rtl          7 of 7 items passed, 1862 s
   PASS  electrical   13 of 13 items passed, 2177 s
   PASS  parasitics   3 of 3 items passed, 2180 s
   PASS  slack        36 of 36 items passed, 2188 s
   PASS  macros       11 of 11 items passed, 2190 s
   PASS  power        4 of 4 items passed, 2192 s
   PASS  corners      11 of 11 items passed, 2192 s
   PASS  exceptions   3 of 3 items passed, 2928 s
   PASS  clocks       16 of 16 items passed, 2930 s
   PASS  constrained  19 of 19 items passed, 2930 s
   PASS  sdc          21 of 21 items passed, 2930 s
   PASS  ir           2 of 2 items passed, 3586 s
   PASS  routing      6 of 6 items passed, 4694 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS westerly_chest: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Items of the report against r11:

.. code-block:: text

   opens       0 of 142401 signal nets open                        (r11: 32)
   lvs opens   0 of 142403 nets open                               (r11: 32)
   setup/func/SS  0.005247 ns, u_trs_correlator.stored_re[0][1]$_DFF_P_/QN to u_trs_correlator.partial[0][118]$_DFF_P_/D
   hold/func/SS   0.005093 ns, u_regs.ack_rdata[18]$_DFF_P_/QN to u_axil_port.s_axil_rdata[18]$_SDFF_PP0_/D
   hold/func/FF   0.005107 ns, u_trs_correlator.pair_high_re[0][44]$_DFF_P_/QN to u_trs_correlator.sum_re[0][60]$_DFF_P_/D
   drop/VDD    1.3099 % (at most 2), 9.17 mV at clkbuf_3_0_0_u_estimate_banks.write_data_clk (211.356, 46.17)
   drop/VSS    1.3734 % (at most 2), 9.61 mV at hold_endpoint_320915024 (269.73, 113.4)
   total       66.67 mW on the run case=workload,seed=1, mode func, corner TT
   mutants     28 of 30 caught; control 17 of 20 caught (survivors 10, 26, 102, 103, 105, as in r11)

``make check-views THREADS=1`` ran beside it on the same views: the Liberty check passed at SS, TT and
FF, 778 port checks of 389 ports each within 8 ps (setup differences -3.4 to +4.4 ps, hold -3.8 to
+4.9 ps over the budget groups).

6. Release run
==============

``signoff run signoff/westerly_chest.toml --release -j 14 --out build/signoff/release`` on r16's build,
from a fresh clone of commit 0a57be3 (the sign-off figures committed), ended in SIGNOFF PASS with 29
checks passed, lock and record among them (``runs/release_1.0.rst``).
