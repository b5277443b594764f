.. =============================================================================
.. release_1.2.rst : release note of westerly_chest 1.2, port repairs
.. =============================================================================

==============================
westerly_chest release 1.2
==============================

Release 1.2 repairs six defects found at the ports of release 1.1, at the same 1.0 GHz and in the outline
of release 1.1. The release commit is 3bee8f7; its design and flow are those of 17b4f7b (RTL frozen at
b80a511). The build is run r22 (``runs/r22_release_1.2_rebuild.rst``): a fresh clone of 3bee8f7 with an
empty ``build/`` ran ``make signoff`` once at the Makefile's pinned thread counts and ended in SIGNOFF PASS
(28 checks) with the project's own sign-off scripts passing, in 2 h 11 min. The release run, ``signoff run
signoff/westerly_chest.toml --release -j 14 --out build/signoff/release`` in a second fresh clone of
3bee8f7 beside the locked limits with its ``build/`` a link to r22's, ended in SIGNOFF PASS with 29 checks
(lock 3 of 3 and record 17 of 17 among them) in 29 minutes. The stages were developed in run r21
(``runs/r21_port_repairs.rst``), whose final DEF and netlist r22 repeats byte for byte.

1. What changed
===============

The defects, their repairs and the bench cases that cover them are in the design review, section 3, and
in section 1 of the run record. In short:

- Each input-buffer entry that holds a slot-start beat keeps the configuration of the beat's transfer,
  and the slot snapshot is taken from it, so a register write that lands while the beat waits applies from
  the next slot.
- TRS beats carry their slot's min_spacing and weak_ratio, and a grid search uses those of the slot in
  which its burst completed.
- Once a slot has issued its N positions, every further DMRS symbol of the slot is discarded at the slot
  control, so the output start no longer waits for the solve stage to discard unmatched ones.
- The request and acknowledge toggles of the AXI4-Lite handover stay matched across either reset, the lite
  side is held for the whole core reset window, the lite logic reset follows its synchronizer by one lite
  cycle, and a ready rises only for valids seen at two lite edges in a row. An access takes one lite cycle
  more than in release 1.1.
- The Vt-swap stage may give a scan flop the SLVT flavour of its footprint, and reads its swap list by
  white space.
- A stage on the routed block adds three M8 supply straps at a quarter pitch between each pair of the
  grid's own, with their M7 and M9 vias, which took the VDD drop from 2.20% to 1.91%.
- CI places for wirelength alone (section 4).

2. Targets against release 1.1
==============================

Sign-off figures are the command's own (``runs/signoff.csv``, written by the sign-off of r22 with
``--record`` and compared by the release run); skew, SLVT share and placed cells come from
``scripts/check_targets.py`` on the same layout. Release 1.1 is run r20 (``runs/release_1.1.rst``).

============================  ============================  ============================  ============================
Target                        Specification                 Release 1.1 (r20)             Release 1.2 (r22)
============================  ============================  ============================  ============================
Setup, func, SS               1.0 GHz, 5% OCV, 30 ps        +5.2 ps                       +5.1 ps
Setup, func, TT and FF                                      +262.3 ps, +300.4 ps          +253.2 ps, +294.8 ps
Hold, SS and FF               8 ps uncertainty              +5.7 ps, +6.1 ps              +9.9 ps, +5.7 ps
Scan shift setup, SS          100 MHz                       +961 ps                       +966 ps
Clock skew with macros        within 80 ps                  65.6 ps SS, 40.7 ps FF        60.0 ps SS, 37.0 ps FF  
Port budgets                  400, 500, 550, 900 ps         pass                          pass
SLVT share                    at most 32%                   6.7%                          7.0%   
Slew, capacitance             no pin over                   0, 0                          0, 0
Static IR drop                within 2% per rail            1.18% VDD, 1.85% VSS          1.91% VDD, 1.36% VSS
Power, bench workload, TT     reported                      63.61 mW                      64.69 mW (+1.7%)
Throughput, 30% ready drops   98 to 102%                    100.0%                        100.01%
Bit-exact estimates           RTL and both netlists         12 of 12 runs                 12 of 12 runs
Coverage, lines, branches     at least 90%                  98.9%, 98.2%                  99.2%, 98.7%
Mutants                       26 of 30, 14 of 20            28, 17                        28, 17
Sign-off cell_area_um2        reported                      17,842.8 um2                  18,114.4 um2 (+1.5%)
Placed cells                  within +5% of the plan        125,310                       127,516  
Die area                      at most 63,400 um2            59,696 um2                    59,696 um2
Routing, DRC, LVS             M1 to M7, sign-off decks      pass                          pass, 0 router markers
Wire length                   reported                      697,797 um                    713,062 um
============================  ============================  ============================  ============================

The power and IR figures rest on the typical-only fakeram views and are estimates, as in earlier releases.

3. CI
=====

``make ci`` on a clean clone of ba6aebc with an empty HOME passed in 9 min 35 s, beside a 12-thread layout
run, against the 20-minute aim of the requirements (35 minutes in release 1.1). The timing-driven global
placement, 22.7 of release 1.1's 31.8 minutes on this machine, is replaced in CI by a wirelength-driven one
of 0.9 minutes; its gates (constraints, macros, supplies, floorplan and scan) do not depend on timing.
``make signoff`` places timing-driven as before.

4. Known limits
===============

- The VDD drop of 1.91% leaves 0.09 points to the limit; the drop below M7 was not analysed.
- An access whose valids are seen at the two lite edges before lite_rst_n is synchronized is accepted and
  dropped without a response, as an access in flight at a lite reset.
- The LANES = 4 form of the snapshot defect was not simulated; the bench is built at LANES = 1.
- Setup (+5.1 ps) and hold (+5.7 ps at FF) margins are as small as in earlier releases.
- The 15% area aim of release 1.1 was not reached, and the five mutant survivors stay argued in
  ``runs/r12_mutant_tests.rst``, not proved.
- Every power, drop and macro-path timing figure rests on the typical-only fakeram views.
