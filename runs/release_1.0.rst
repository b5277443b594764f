.. =============================================================================
.. release_1.0.rst : release note of westerly_chest 1.0
.. =============================================================================

===========================
westerly_chest release 1.0
===========================

=================  ===========================================================================
Version            1.0
Design and flow    commit 90c542c (RTL of commit 17ecf59, frozen at 18274b1)
Layout             run r16 (``runs/r16_clean_signoff.rst``): ``make`` to GDS, ``make views`` and
                   ``make signoff`` on a fresh clone
Sign-off           ``make signoff``: SIGNOFF PASS, 27 checks passed, pending list empty
Release run        ``signoff run signoff/westerly_chest.toml --release -j 14``: SIGNOFF PASS,
                   29 checks passed, lock and record among them
=================  ===========================================================================

1. Figures of every target
==========================

Sign-off figures are the command's own (``runs/signoff.csv``, written by the r16 run's ``--record``);
skew, SLVT share and placed cells come from ``scripts/check_targets.py`` on the same layout.

==================================  ==============================  ====================================
Target                              Specification                   Run r16
==================================  ==============================  ====================================
Core clock setup                    1.0 GHz at SS, 5% OCV, 30 ps    +5.2 ps, func, SS
Hold                                8 ps uncertainty, SS and FF     +5.1 ps at SS and FF, func and shift
Scan shift                          100 MHz                         met at SS, TT and FF (+967 ps setup)
Clock skew                          within 80 ps                    56.7 ps core_clk with macros at SS,
                                                                    31.4 ps at FF, 70.1 ps across both
                                                                    clocks at SS
Port budgets                        400, 500, 550, 900 ps           sdc, constrained, exceptions and
                                                                    clocks pass in both modes
SLVT share                          at most 32%                     8.3%
Static IR drop                      within 2% per rail              1.31% VDD, 1.37% VSS
Power, bench workload, TT           (reported)                      66.7 mW (estimate: typical-only
                                                                    SRAM views)
Throughput, 30% ready drops         98 to 102% of min(LANES/4, 0.7) 100.0%
Bit-exact estimates                 against the reference model     12 of 12 runs on RTL, synthesised
                                                                    and final netlists
Coverage                            90% lines and branches          98.9% and 98.2%
Mutants                             26 of 30, 14 of 20              28 of 30, 17 of 20
Routing                             signals M1 to M7, power M8/M9   0 opens, 0 shorts, 0 markers
DRC, LVS                            sign-off decks                  pass
Die area                            at most 63,400 um2              63,326 um2
Macro area                          at least 7,700 um2              7,725 um2
Synthesised and placed cells        135,000 and 154,000 planned     136,441 and 141,477
==================================  ==============================  ====================================

2. Hand-off
===========

``make views`` builds every view from the routed database; none is committed. The integration notes
(``doc/integration.rst``) describe them:

- ``westerly_chest.gds``: layout; the nine fakeram macros are empty cells, since the kit ships no layout
  for them.
- ``westerly_chest.lef``: abstract of the L, pins on their edges and layers, the notch obstructed on
  every routing layer, the supply pins on M9.
- ``westerly_chest_ss.lib``, ``_tt.lib``, ``_ff.lib`` and their ``_min`` early views, each written in a
  session with its corner alone and from an SDC without the clock port's driving cell; each passed the
  Liberty check against flat timing (``make check-views``) within 8 ps.
- ``westerly_chest.v``: final netlist; ``westerly_chest_ss.spef``, ``_tt``, ``_ff``: parasitics;
  ``westerly_chest_func.sdc`` and ``_shift.sdc``: constraints of both modes.

3. Known limits
===============

The open items of the README's State section hold for this release: CI time over its aim, five mutants
argued equivalent rather than caught, the merged correlator sample registers, small setup and hold
margins, and estimates that rest on the typical-only SRAM views.

4. Release run
==============

The release run ran in a fresh clone of commit 0a57be3, placed beside the project's checkout so that the
command finds the locked limits, with its ``build/`` a link to r16's build and ``--out
build/signoff/release``. It took 80 minutes. It found the copy of the locked limits in ``signoff/``
equal to them (lock) and the run's figures within 2% of ``runs/signoff.csv`` (record). The check lines
are the command's own:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 100 s
   PASS  size         2 of 2 items passed, 113 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  structure    7 of 7 items passed, 195 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 385 s
   PASS  mutants      2 of 2 items passed, 438 s
   PASS  crossings    4 of 4 items passed, 542 s
   PASS  equiv        6 of 6 items passed, 591 s
   PASS  gatesim      24 of 24 items passed, 1068 s
   PASS  grid         7 of 7 items passed, 1263 s
   PASS  drc          3 of 3 items passed, 2128 s
   PASS  rtl          7 of 7 items passed, 2242 s
   PASS  power        4 of 4 items passed, 2305 s
   PASS  electrical   13 of 13 items passed, 2467 s
   PASS  parasitics   3 of 3 items passed, 2474 s
   PASS  lvs          7 of 7 items passed, 2480 s
   PASS  slack        36 of 36 items passed, 2485 s
   PASS  corners      11 of 11 items passed, 2485 s
   PASS  macros       11 of 11 items passed, 2740 s
   PASS  exceptions   3 of 3 items passed, 3589 s
   PASS  constrained  19 of 19 items passed, 3590 s
   PASS  clocks       16 of 16 items passed, 3590 s
   PASS  sdc          21 of 21 items passed, 3591 s
   PASS  ir           2 of 2 items passed, 3612 s
   PASS  routing      6 of 6 items passed, 4765 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS westerly_chest: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
