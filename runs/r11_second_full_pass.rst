.. =============================================================================
.. r11_second_full_pass.rst : the second whole pass, with the closure changes
.. =============================================================================

=================================================
r11 Second whole pass, with the closure changes
=================================================

``make`` from synthesis to GDS in ``build/flow/main``, then ``signoff run signoff/westerly_chest.toml
--record -j 14`` and the project's own scripts. Synthesis to detailed placement ran at twelve threads, the
tree stage at ten, global and detailed route at twelve and the ECO stage at fourteen. The RTL is that of
commit 17ecf59, the stages those of commits b490473 (tree) and f0bdbd4 (ECO). The changes against r10,
each from a report of that run:

=================================  =====================================================================
Miss in r10                        Change
=================================  =====================================================================
Setup at SS, correlator products   16x8 partial products split into 16x4 nibble products, summed in the
                                   pair stage (no new stage, port latency unchanged)
Register skew 91 ps, 10,239 hold   Clock gates moved to their registers, branches balanced through the
cells                              gates, both trees balanced again after setup repair
scan_in[4] hold, long chain hops   Chains reordered after the tree by leaf and location, ends at the pins
Hold and slew left after routing   ECO stage repairs the routed block and routes only what it changed
Outline from each synthesis        Fixed core box of 302.670 x 201.960 um
=================================  =====================================================================

1. Synthesis and placement
==========================

Synthesis gave 136,441 cells and 17,052 registers (r10: 134,926 and 16,796). The fixed outline starts at
53.4% utilisation.

.. code-block:: text

   cells 17517 um2, scan 1243, hold 289 (794 macro inputs), macros 7725
   start utilisation 53.4% of an L of 50124 um2 (core box 302.670 x 201.960 um), target 53%
   worst slack max 3.95        (global placement, r10: -80.81)
   worst slack max 6.06        (detailed placement with repair, r10: -43.6)
   worst slack min 9.81

The nibble products moved the correlator off the top of the placement report. ``make ci-place`` on this
database passed the early sign-off (sdc, constrained, exceptions and taps in both modes) and every
floorplan and scan item of ``scripts/check_floorplan.py``.

2. Clock tree
=============

The tree stage took 37 minutes (r10: 72). Register arrivals at each step, from the stage's own report
(placement parasitics):

.. code-block:: text

   tree     core_clk ss registers 16941 min  356.4 mean  404.0 max  432.7 skew  76.2, macros  419.6 to  431.3
   branch balance core_clk: 201 buffers towards 430.6 ps
   branch balance core_clk: 71 buffers towards 430.6 ps
   branches core_clk ss registers 16941 min  397.1 mean  414.9 max  432.9 skew  35.8, macros  419.6 to  431.3
   tree balance tree: 13 buffers on lite_clk, core_clk minus lite_clk -14.3 ps
   tree balance repair: 1 buffers on core_clk, core_clk minus lite_clk 10.9 ps
   endpoint hold: 3429 delay cells, 0 endpoints left to repair_timing
   repaired core_clk ss registers 16941 min  428.6 mean  445.7 max  463.6 skew  35.0, macros  450.9 to  462.6
   repaired both     ss skew  35.0
   repaired core_clk ff registers 16941 min  270.2 mean  280.4 max  299.4 skew  29.2, macros  283.7 to  294.9
   repaired both     ff skew  43.9
   worst slack max 6.78
   worst slack min 4.94

The figures before and after are given in the table below.

==================================  ==============  ==============
Figure (tree stage)                 r10             r11
==================================  ==============  ==============
Mean insertion, core_clk SS         498.0 ps        445.7 ps
core_clk register spread, SS        not reported    35.0 ps
Spread across both clocks, SS       not reported    35.0 ps
Endpoint hold delay cells           10,239          3,429
Setup after repair                  -23.2 ps        +6.8 ps
Stage time                          72 min          37 min
==================================  ==============  ==============

The chains were reordered after the tree. Leaf changes along a core chain fell from about 1,700 to 2,070 to
154 to 218, and every chain now ends 20 to 72 um from its pins (before: up to 275 um).

.. code-block:: text

   scan chain 6:  2420 flops, wire  14851 um (was   7813), longest hop  47.7 um ( 26.7), leaf changes  194 (1753), ends  53.4 um from the pins (274.9)

3. Global and detailed route
============================

.. code-block:: text

   Total          7669055       1257292           16.39%             0 /  0 /  0
   worst slack max -32.19      (global-route parasitics)
   worst slack min 9.19
   endpoint hold: 185 delay cells, 2 endpoints left to repair_timing
   [INFO DRT-0267] cpu time = 08:54:46, elapsed time = 00:58:33, memory = 19578.52 (MB), peak = 21744.31 (MB)
   router violations: 0

No layer overflows. On global-route parasitics the correlator's products still led the report at -32 ps.
Their worst path starts at a sample register whose bit drives 79 loads through three placement buffers
(172 ps from the register's output to the last of them):

.. code-block:: text

   Startpoint: u_trs_correlator.sample[1][102]$_DFF_P_
   Endpoint: u_trs_correlator.partial[0][58]$_DFF_P_
       12   15.5   31.9   37.5  585.2 v place6971/Y (BUFx6f_ASAP7_75t_L)
       36   42.8   48.9   40.1  625.2 v place6970/Y (BUFx10_ASAP7_75t_SL)
       31   38.6   83.9   94.7  719.9 v place6968/Y (BUFx5_ASAP7_75t_L)
                             -32.2   slack (VIOLATED)

Synthesis merges the eight copies of the sample that the RTL keeps apart, because ``keep`` on the
variable keeps the wire but not the registers: the netlist holds 32 sample registers, not 256, in r10 as
well as here. ``keep`` on each copy's own process keeps the registers (checked in Yosys on the
correlator alone, 192 sample register bits instead of 32). That RTL change is for the next pass.

4. ECO on the routed block
==========================

The ECO stage extracted the routed block in a session of its own, then repaired and routed again only
what it changed.

.. code-block:: text

   before ECO: setup -7.9 ps (TNS -28.7), hold 1.0 ps (TNS 0.0), slew 1, capacitance 0, router markers 0
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   endpoint hold: 18 delay cells, 0 endpoints left to repair_timing
       final |       0 |      24 |        0 |      0 |     0 |    +0.0% |    5.261 |   -10964.7 |        0.0 |      0 |
   ECO changed 21 cells on 38 nets
   after ECO: setup -2.8 ps (TNS -5.6), hold 5.1 ps (TNS 0.0), slew 0, capacitance 0, router markers 0

The router took the 38 touched nets in three passes (189, 1 and 0 markers), after 9 minutes of pin access and in 19 minutes of routing,
at fourteen threads. Sizing had met setup with 5.3 ps to spare on the estimates of the changed nets, but
once the rerouted block was extracted 2.8 ps were missing on 8 endpoints. Since a swap between Vt flavours
keeps a cell's layout and wires, a further stage (``flow/eco_vt.tcl``, commit 36ae879) swaps Vt only, on
the ECO's own extraction, with no router. Its first start crashed in ``GlobalRouter::addDirtyNet`` during
the first swap, because the global router was not set up in that session; it now opens an incremental
global route around the repair.

.. code-block:: text

   before Vt swaps: setup -2.8 ps (TNS -5.6), hold 5.1 ps, slew 0, capacitance 0
   [INFO RSZ-0051] Resized 11 instances: 0 up, 0 up match, 0 down, 11 VT
   after Vt swaps: setup 5.2 ps (TNS 0.0), hold 5.1 ps, slew 0, capacitance 0

5. Final stage and the project's own scripts
============================================

The final stage placed fill, wrote the database, DEF, netlist and SPEF, and timed the block on its own
extraction (``worst slack max 5.26``, ``worst slack min 5.09``). The project's scripts ran beside the
sign-off run, on the same files that ``make signoff`` gives them:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 17050 scan flops, 2484 cycles
   PASS: no control output is X or Z after reset
   PASS skew core_clk ss         56.7 ps over 16941 registers, insertion 376.9 to 433.6 ps, mean 406.5 ps
   PASS skew both ss             70.1 ps across core_clk and lite_clk, limit 80 ps
   PASS skew core_clk ff         31.5 ps over 16941 registers, insertion 241.5 to 273.0 ps, mean 256.6 ps
   PASS skew both ff             31.5 ps across core_clk and lite_clk, limit 80 ps
   PASS SLVT share               11782 of 141477 cells, 8.3%, limit 32%
   PASS placed cells             141477 against the planned 154000 (135000 synthesised, 19000 added by the back end), -8.1%, limit +5%
   PASS L core utilisation       55.1% of 50144 um2 (cells, taps and macros), repair limit 80%
   PASS signal layers            0 signal nets above M7 []
   TARGETS PASS: 0 failed

``scripts/check_targets.py`` counts register clock pins only. The nine macro clock pins were added in a
session of their own on the final database and SPEF (``::clock_arrival::latencies`` with no pin left out,
SS and FF loaded). They lie inside the registers' range, so the spreads are unchanged:

.. code-block:: text

   with macros core_clk ss pins 16950 min  376.9 max  433.6 spread  56.8, macros 9: 405.9 to 415.1
   with macros both     ss spread  70.2 (376.9 to 447.0)
   with macros core_clk ff pins 16950 min  241.5 max  273.0 spread  31.5, macros 9: 255.9 to 262.3
   with macros both     ff spread  31.5 (241.5 to 273.0)

After routing, the core_clk tree reads 39 ps faster at SS than on placement estimates (mean 406.5 ps
against 445.7 ps), while lite_clk keeps its mean, so the two means end 33 ps apart. The spread across
both clocks is 70.1 ps of the 80 ps target.

``make views check-views RUN=main THREADS=2`` wrote every hand-off view from this database and checked
each Liberty view against the flat block:

.. code-block:: text

   LIBERTY CHECK PASS: 778 port checks of 389 ports within 8.0 ps     (SS, and the same line at TT and FF)

6. Sign-off
===========

``signoff run signoff/westerly_chest.toml --record -j 13`` ran on the final database, netlist and GDS in
both modes at SS, TT and FF, with an empty pending list. It took 80 minutes. The check lines are the
command's own:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 87 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  bench        16 of 16 items passed, 103 s
   PASS  structure    7 of 7 items passed, 113 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  mutants      2 of 2 items passed, 346 s
   PASS  crossings    4 of 4 items passed, 406 s
   PASS  placement    4 of 4 items passed, 449 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  gatesim      24 of 24 items passed, 963 s
   PASS  grid         7 of 7 items passed, 1980 s
   PASS  rtl          7 of 7 items passed, 2085 s
   FAIL  lvs          6 of 7 items passed, 2157 s
   PASS  drc          3 of 3 items passed, 2166 s
   PASS  macros       11 of 11 items passed, 2238 s
   PASS  power        4 of 4 items passed, 2241 s
   PASS  electrical   13 of 13 items passed, 2534 s
   FAIL  parasitics   0 of 3 items passed, 2539 s
   PASS  slack        36 of 36 items passed, 2544 s
   PASS  corners      11 of 11 items passed, 2544 s
   PASS  ir           2 of 2 items passed, 2735 s
   PASS  exceptions   3 of 3 items passed, 3632 s
   PASS  constrained  19 of 19 items passed, 3634 s
   PASS  clocks       16 of 16 items passed, 3634 s
   PASS  sdc          21 of 21 items passed, 3635 s
   FAIL  routing      5 of 6 items passed, 4933 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL westerly_chest (not signed off): 25 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failures are one fault:

.. code-block:: text

   fail opens: 32 of 142401 signal nets open: net6947 (_136713_/B on M1 at 105.327 186.186 um does not reach _149473_/A), ...
   fail opens: 32 of 142403 nets open: net6947 (_136713_/B on M1 at 105.327 186.128 um does not reach _149473_/A), ...
   fail SS: 32 of 142393 loaded nets have no or partial parasitics (unrouted or open?): _003172_, _013998_, net7184, ...

The named nets have wires in ``5_3_eco.odb`` and none in ``5_4_eco_vt.odb`` (read in a session of
each), and every one of them reaches a cell that the Vt-swap stage changed from LVT to SLVT. That stage
ran only the swaps, inside an incremental global route that it then ended, and ending it removed the
wires of the nets that the swaps had marked dirty. The stage no longer ends the incremental route and
stops with an error when a net loses its wires (the check failed as it should on a copy of
``5_3_eco.odb`` with one wire removed). The routing ECO now runs the router whenever a net lost its
wires, even with no cell changed. Neither fix has been run on the full block.

Timing, power and drop from the run's figures:

==============================  ====================  ====================
Figure                          r10                   r11
==============================  ====================  ====================
Setup, func, SS                 -24.2 ps              +5.3 ps
Hold, func, SS / FF             -1.6 / -3.3 ps        +5.1 / +5.1 ps
Setup, shift, SS                +966.4 ps             +967.3 ps
Slew and capacitance misses     89 and 3              none
Power, bench workload           66.9 mW               66.7 mW
Static drop, VDD / VSS          1.26 / 1.30%          1.31 / 1.37%
Placed cells                    153,704               141,477
Signal wire                     781,068 um            732,291 um
Mean arrival SS, core / lite    463.5 / 512.5 ps      406.5 / 439.7 ps
==============================  ====================  ====================

The coverage of the RTL rose to 98.9% of lines and 98.2% of branches with the tests of r12, and the
mutant draw left survivors 10, 26, 102, 103 and 105, each argued equivalent at the ports in r12.

7. Not run or not checked
=========================

- The full block was not rerun with the fixed Vt-swap stage, so no sign-off run of this flow has passed.
- The stages ran one by one in ``build/flow/main``, each from the committed script of its time, and
  the Vt-swap stage was added after the ECO had run. A clean-checkout ``make signoff`` has not run.
- The correlator's sample copies are still merged by synthesis, which costs its products about 170 ps of
  fanout buffering. The change for the next pass puts each copy in a register of its own, with ``keep``
  on its own process: a ``g_side``/``g_term`` generate loop in which each copy is a local
  ``logic [31:0] copy`` written by ``(* keep *) always_ff`` and assigned to ``sample[s][term]``.
