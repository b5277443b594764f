.. =============================================================================
.. release_1.1.rst : release note of westerly_chest 1.1, area recovery
.. =============================================================================

==============================
westerly_chest release 1.1
==============================

Release 1.1 is the same function as release 1.0, bit-exact and at the same 1.0 GHz, in less cell area and
a smaller L. Its design and flow are those of commit e2f44ab (RTL frozen at 9d293a2); its sign-off figures
were committed in 7a0b7f8. The build is run r20 (``runs/r20_release_1.1.rst``): a fresh clone of e2f44ab
with an empty ``build/`` ran ``make signoff`` at the Makefile's pinned thread counts and ended in SIGNOFF
PASS (27 checks, lock not applicable outside the project's folder) with the project's own sign-off
scripts passing. The release run, ``signoff run signoff/westerly_chest.toml --release -j 14 --out
build/signoff/release`` in a fresh clone of 7a0b7f8 beside the locked limits with its ``build/`` a link
to r20's, ended in SIGNOFF PASS with 29 checks (lock 3 of 3 and record 17 of 17 among them) in 30 minutes.

1. What changed
===============

- Each complex product of the output lane is taken in three Booth products instead of four 12x16
  products, kept in carry-save form into the term stage, and the lane's operand copies are gone
  (specification, sections 4.5 and 9). The study that chose the form is ``runs/r17_product_study.rst``.
- Synthesis maps the lane as a module of its own and flattens the netlist afterwards, since with the lane
  mapped inside the block ABC relaxed every adder by about 150 ps (``runs/r18_carry_save_lane.rst``).
- The outline was derived once from the new synthesis at 53% start utilisation with the L's proportions,
  pin edges, macro arrangement and power grid plan of release 1.0 (``scripts/size_outline.py``).
- The Makefile pins each stage's thread count (below). The routed ECO stage retries a DRT-1231 that names
  a pin as well as one that names a net, and reroutes the nets of markers that its router keeps.

2. Targets against release 1.0
==============================

Sign-off figures are the command's own (``runs/signoff.csv``, written by r20's ``--record`` and compared by
the release run); skew, SLVT share and placed cells come from ``scripts/check_targets.py`` on the same
layout. Release 1.0 is run r16 (``runs/release_1.0.rst``).

==================================  ===============================  ======================  ======================
Target                              Specification                    Release 1.0 (r16)       Release 1.1 (r20)
==================================  ===============================  ======================  ======================
Cell area at the floorplan stage    at least 10% below 1.0           17,517 um2              15,740 um2 (-10.1%)
Sign-off cell_area_um2              (reported)                       19,754.7 um2            17,842.8 um2 (-9.7%)
Synthesised cells                   planned by unit, section 4.5     136,441                 121,446 (-11.0%)
Placed cells                        within +5% of the plan           141,477                 125,310 (-11.4%; plan
                                                                                             140,200)
Die area                            at most 63,400 um2               63,326 um2              59,696 um2 (-5.7%)
Die box                             L, 3:2, notch 40% x 45%          306.990 x 206.280 um    297.972 x 200.340 um
Core clock setup, SS                1.0 GHz, 5% OCV, 30 ps           +5.2 ps                 +5.2 ps
Setup at TT and FF, func                                             (not recorded here)     +262.3 ps, +300.4 ps
Hold, SS and FF                     8 ps uncertainty                 +5.1 ps                 +5.7 ps SS, +6.1 ps FF
Scan shift setup, SS                100 MHz                          +967 ps                 +961 ps
Clock skew, core_clk with macros    within 80 ps                     56.7 ps SS, 31.4 ps FF  65.6 ps SS, 40.7 ps FF
Skew across both clocks, SS         within 80 ps                     70.1 ps                 65.6 ps
Port budgets                        400, 500, 550, 900 ps            pass                    pass (sdc 21 of 21,
                                                                                             constrained 19 of 19)
SLVT share                          at most 32%                      8.3% (11,782)           6.7% (8,357)
Slew, capacitance                   no pin over                      0, 0                    0, 0
Static IR drop                      within 2% per rail               1.31% VDD, 1.37% VSS    1.18% VDD, 1.85% VSS
Power, bench workload, TT           must not rise                    66.67 mW                63.61 mW (-4.6%)
Throughput, 30% ready drops         98 to 102%                       100.0%                  100.0%
Bit-exact estimates                 against the reference model      12 of 12 runs           12 of 12 runs, RTL,
                                                                                             synthesised and final
Coverage, lines and branches        at least 90%                     98.9%, 98.2%            98.9%, 98.2%
Mutants                             26 of 30, 14 of 20               28 of 30, 17 of 20      28 of 30, 17 of 20
Routing                             signals M1 to M7                 0 opens, 0 shorts       0 opens, 0 shorts,
                                                                                             0 nets above M7
Wire length                         (reported)                       732,879 um              697,797 um
DRC, LVS                            sign-off decks                   pass                    pass
==================================  ===============================  ======================  ======================

The power and IR figures rest on the typical-only fakeram views and are estimates, as in release 1.0.
Macro power is 37.8 of the 63.6 mW. The VSS drop rose from 1.37% to 1.85%, worst at a hold cell at
(256.851, 110.160) um, just below the notch; its cause was not analysed in this run. It stays within the
2% target with 0.15 points of margin.

3. Thread counts
================

=====================================  =======  ============================
Stage                                  Threads  r20 minutes (database times)
=====================================  =======  ============================
Synthesis, floorplan to scan replace   12       6
Global placement                       12       23
Scan stitch, detailed placement        12       2
Clock tree                             10       12
Global route                           12       9
Detailed route                         12       20
Routed ECO                             14       34
Vt swaps, final stage, GDS, views      12       12
``signoff run --record``               14       27
=====================================  =======  ============================

``make signoff`` took 151 minutes from an empty ``build/``. The stage times are those of this machine;
on the machine of run r19 the same stages took longer (global placement 35 minutes, detailed route 47).

4. Known limits
===============

- The routed ECO's router ended with 32 markers of its own (13 shorts, 12 end-of-line keep-outs, 3
  end-of-line spacing, 3 metal spacing, 1 cut spacing) on 22 signal nets, the same count as in run r19,
  and the stage's two reroute rounds of those nets in the same session left them at 32. Sign-off's
  routing check (0 shorts, 0 rule violations) and its LVS trace of the GDS (0 shorts, 0 opens) pass on
  the final layout, and the stage does not stop on router markers, so the release is signed off; the
  difference between the router's markers and the final layout was not traced in this run. In run r19 a
  route of those nets in a fresh session, from the ECO's database, cleared them in three passes; that
  stage is not yet in the flow (``runs/r20_release_1.1.rst``, section 3).
- Setup (+5.2 ps) and hold (+5.7 ps) margins at SS are as small as release 1.0's.
- The 15% area aim was not reached (section 2 of ``runs/r17_product_study.rst``).
- The five mutant survivors of the sign-off draw (10, 26, 102, 103, 105) are argued equivalent at the
  ports in ``runs/r12_mutant_tests.rst``; that is reasoning, not a proof.
- Every power, drop and macro-path timing figure rests on the typical-only fakeram views.
