# westerly_chest

westerly_chest is a dual-Doppler PDSCH channel estimator for NR reception on high-speed trains in a
single-frequency network, hardened as one flat ASAP7 block at 1.0 GHz with nine SRAM macros and an
L-shaped outline. It finds the two Doppler clusters from the TRS, solves a two-cluster least-squares fit at
the DMRS symbols, and sends Wiener-interpolated, re-rotated estimates for up to 69 PRBs and four antennas to
the equalizer.

Release 1.0 is **signed off**: in run r16, `make signoff` from a clean checkout ended in SIGNOFF PASS, and
the release run (`signoff run --release`) passed too (`runs/release_1.0.rst`, commit 0a57be3). Main holds
release 1.1, the same function in less cell area and a smaller L, which is **not signed off yet**: its RTL is
frozen at commit 9d293a2, and its clean-checkout run r19 met setup after placement and the clock tree and
was in the routed ECO when these notes were last written (section "Release 1.1" below).

![Run r16 by unit: the L outline and notch, the nine macros, cells coloured by top-level unit, pins by interface](doc/layout.png)

Run r16 by unit (`scripts/unit_picture.py` on the final DEF and netlist): the notch in the north-east is
left to the demapper, the seven estimate banks sit on the south edge and the TRS pair against the notch.
The routed wires of the same run are in `runs/r16_layout_routed.png`.

## Releases

| Release | Commit | Run | State |
|---|---|---|---|
| 1.0 | 0a57be3 (design and flow of 90c542c) | r16, `runs/release_1.0.rst` | SIGNOFF PASS, release run passed |
| 1.1 | RTL frozen at 9d293a2, flow of 5cfca7b | r19 (r17 and r18 before it) | not signed off, see below |

Every stage of the flow runs at a fixed thread count, because placement, the clock tree and the router
give other results at another count. From commit 9b7e4b1 on, the Makefile pins the counts, and
`make signoff` repeats a run's figures as they stand in its record:

| Stages | Threads |
|---|---|
| Synthesis, floorplan, placement | 12 |
| Clock tree | 10 |
| Global and detailed route | 12 |
| Routed ECO | 14 |
| Vt swaps, final stage, views | 12 |
| `signoff run` | 14 |

Release 1.0 predates the pinned counts and took one count for the whole make call. It is rebuilt from a
clean clone with the counts of run r16:

    git checkout 0a57be3
    make place THREADS=12
    make cts THREADS=10
    make build/flow/main/5_2_detail_route.odb THREADS=12
    make build/flow/main/5_3_eco.odb THREADS=14
    make build/flow/main/6_final.gds build/flow/main/6_final.v build/flow/main/6_final_targets.rpt THREADS=12
    make views THREADS=2
    make signoff THREADS=12

A later release is rebuilt from its commit with `make signoff` alone, and its release run is
`signoff run signoff/westerly_chest.toml --release -j 14` in a clone beside the locked limits. Nothing on
main removes what an earlier release needs: the flow reads its RTL, constraints and settings from the
checkout.

## Release 1.1: area recovery

Each complex product of the lane is now taken as three Booth products instead of four 12x16 products,
kept in carry-save form into the term stage, and the lane's operand copies are gone (specification,
sections 4.5 and 9). The lane is mapped by ABC as a module of its own and the netlist flattened
afterwards, because with the lane mapped inside the block ABC relaxed every adder of the block by about
150 ps (run r18). The study that chose the form is `runs/r17_product_study.rst`. The bench runs give the
same outputs and cycle counts as release 1.0.

The synthesis figures of release 1.1 (run r19, commit 5cfca7b) against release 1.0 (r16 and r10) are given
in the table below.

| Figure | Release 1.0 | Release 1.1 | Change |
|---|---|---|---|
| Standard-cell area at the floorplan stage | 17,517 um2 (r16) | 15,740 um2 | -10.1% (target at least -10%) |
| Synthesised cells | 136,441 | 121,446 | -11.0% |
| Flip-flops | 17,052 | 16,823 | -1.3% |
| Core box | 302.670 x 201.960 um | 293.652 x 196.020 um | |
| Die (goal at most 63,400 um2) | 63,326 um2 | 59,696 um2 | -5.7% |
| Start utilisation of the L | 53.4% | 52.9% | |

Run r19 is a fresh clone of commit 5cfca7b at the pinned thread counts (`runs/r19_release_1.1_flow.rst`).
Setup at SS by stage against the first attempt (r18) and release 1.0 (r16):

| Stage | r19 | r18 | r16 |
|---|---|---|---|
| Synthesis, worst unit (ideal clock, no wires) | +74.4 ps (lane) | -25.2 ps | +130.5 ps |
| Global placement | +7.0 ps | -68.6 ps | +4.0 ps |
| Detailed placement | +0.2 ps | -36.7 ps | +6.1 ps |
| Clock tree | +5.1 ps, hold +5.0 ps | -50.1 ps | not recorded |
| Global route | -44.8 ps (TNS -1,941 ps), no overflow | -79.6 ps, stopped | -32.2 ps |
| Detailed route, extracted | -13.8 ps, hold -1.5 ps, 0 router markers | not run | -7.9 ps, hold +1.0 ps |

`signoff run --early` and `scripts/check_floorplan.py` pass on r19's placement.

## Release 1.0 targets and results

The figures come from run r16 (`runs/r16_clean_signoff.rst`): a fresh clone of main ran `make` from
synthesis to GDS, `make views` and `make signoff`, which runs `signoff run signoff/westerly_chest.toml
--record -j 14` (its figures are in `runs/signoff.csv`) and the project's own scripts on the same
database. The design and flow files of the run are those of commit 90c542c; its sign-off figures were
committed in 0a57be3. Each target of the specification is given in the table below against its measured
figure.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps | +5.2 ps WNS in func at SS, no endpoint misses (sign-off slack, 36 of 36 items) | met |
| AXI4-Lite clock | 500 MHz, synchronous with core_clk | its own paths have over 500 ps of slack at SS; timed with core_clk as one group | met |
| Scan shift | 100 MHz | shift mode setup and hold met at SS, TT and FF (sign-off slack; setup +967 ps at SS) | met |
| Hold | 8 ps uncertainty, SS and FF | +5.1 ps at SS and at FF, func and shift (sign-off slack) | met |
| Clock skew | within 80 ps | core_clk registers and the nine macro clock pins spread 56.7 ps at SS and 31.4 ps at FF; 70.1 ps across both clocks at SS (`scripts/check_targets.py`) | met |
| Port budgets | 400, 500, 550 and 900 ps | sign-off sdc (21 of 21), constrained (19 of 19), exceptions (3 of 3) and clocks (16 of 16) pass in both modes | met |
| SLVT share | at most 32% of cells | 8.3% (11,782 of 141,477 cells) | met |
| Starting utilisation | 53% | 53.4% of the fixed L at the floorplan; 55.1% after routing | met |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal net above M7, no open or short, 0 router markers (sign-off routing, 6 of 6); supply straps on M1 to M3 and M5 to M9 | met |
| Static IR drop | within 2% per rail | 1.31% on VDD and 1.37% on VSS at 66.7 mW (sign-off ir and power, bench workload) | met |
| Output throughput, 30% ready drops | within 2% of min(LANES/4, 0.70) | 100.0% (sign-off bench, run `workload`) | met |
| Bit-exact estimates | against the reference model | all 12 testbench runs pass on the RTL and on the synthesised and final netlists (sign-off bench and gatesim, `doc/bench_results.rst`) | met |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 98.9% lines, 98.2% branches; 28 of 30 and 17 of 20 mutants caught, the 5 survivors argued in `runs/r12_mutant_tests.rst` | met |
| Layout checks | sign-off DRC, LVS, grid, placement | drc, lvs, parasitics, grid, placement and macros pass | met |
| Placed cells | planned 154,000 (135,000 synthesised) | 141,477 after routing, fill and taps left out (136,441 synthesised) | met |
| Outline | die at most 63,400 um2 | 63,326 um2, fixed at 306.99 x 206.28 um | met |
| Macro area | at least 7,700 um2 | 7,725 um2 | met |

Bench runs against the reference model in run r16 (sign-off bench on the RTL and gatesim on the final
netlist, four starts each; the synthesised netlist gives the same figures; the full tables, with the
commit of the sources, are in `doc/bench_results.rst`, written by `scripts/bench_table.py`):

| Case | Beats compared | Mismatches, RTL | Mismatches, final netlist (4 starts) | Cycles | Throughput |
|---|---|---|---|---|---|
| workload | 34,776 | 0 | 0 | 174,941 | 100.00% |
| registers | 1,344 | 0 | 0 | 23,309 |  |
| prb1_dmrs4 | 1,008 | 0 | 0 | 18,299 |  |
| prb69_dmrs1 | 11,592 | 0 | 0 | 58,723 |  |
| handshake | 2,016 | 0 | 0 | 17,551 |  |
| dmrs_first | 2,688 | 0 | 0 | 20,323 |  |
| singular | 3,696 | 0 | 0 | 30,335 |  |
| trs_burst | 7,728 | 0 | 0 | 75,449 |  |
| config_mid | 3,360 | 0 | 0 | 36,135 |  |
| buffers | 5,376 | 0 | 0 | 35,803 |  |
| resets | 4,542 | 0 | 0 | 33,471 |  |
| malformed | 4,704 | 0 | 0 | 26,695 |  |

The requirements estimated about 48,000 placed cells. The plan was corrected to the measured size once
the RTL was frozen: 135,000 synthesised cells at LANES = 1, the lowest setting, and about 154,000 placed
(specification, section 4.5). One lane's forty 12x16 products are about 69,000 cells of it.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/westerly_chest.toml --only lock,design,bench,coverage,mutants` beside the flow
from synthesis through placement, then `signoff run --early` on the placed database,
`scripts/check_floorplan.py` and the four-state reset check in Icarus (`scripts/check_x_after_reset.py`).
The function checks take 4 cores and the flow 10. The aim for the whole command is 60 minutes.

| Target | What it does |
|---|---|
| `make ci` | The checks above |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make gds` | Flow stages, each redone when the content of its inputs changes |
| `make views`, `make check-views` | Hand-off views and the Liberty check against flat timing |
| `make signoff` | The whole flow to GDS, the views, `signoff run` and the project's own sign-off scripts |
| `python3 tests/gen_cases.py` | Regenerates the testbench cases from the reference model |

Tools the project needs, all installed on the build machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `wc_sine_table.svh` is generated by `model/gen_tables.py` |
| `tb/` | Self-checking top-level testbench and simulation models of the kit's ICG and fakeram cells |
| `model/` | Bit-exact Python reference model |
| `tests/` | Case generator and the generated cases in `tests/cases/` |
| `flow/` | Constraints, ORFS synthesis settings and the OpenROAD stages; `flow/study/` holds the product study |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | The project's own checks and pictures |
| `doc/` | Specification, interface, design review, integration notes and bench results |
| `runs/` | Run table and records |

## State

The specification, reference model, full-size RTL, testbench, the flow from synthesis to GDS with its
routed ECO and Vt-swap stages, the hand-off views and the integration notes are in place. Release 1.0 was
closed in run r16 from a clean checkout (`runs/r16_clean_signoff.rst`, `runs/release_1.0.rst`): SIGNOFF PASS
in `make signoff` (27 checks) and in the release run (29 checks, lock and record among them), the project's
own sign-off scripts passing on the same layout. The integration notes (`doc/integration.rst`) and the
bench tables (`doc/bench_results.rst`) still describe release 1.0.

Closed for release 1.1:
- The Makefile pins the thread count of every stage, and the README gives the commands that rebuild
  release 1.0 at its own counts (section "Releases").
- The product study (`runs/r17_product_study.rst`): nine forms of one complex product synthesised alone
  and six forms of the lane in the block, with the synthesis lines of each figure; every form was compared
  with the exact product in Verilator (`flow/study/products_tb.sv`).
- The RTL of release 1.1, frozen at 9d293a2. On it, `signoff run --only lock,design,bench,coverage,mutants`
  passes: lock, design, all twelve bench runs bit-exact with the same cycle counts as release 1.0 (workload
  174,941 cycles, throughput 100.0%), coverage at 98.9% of lines and 98.2% of branches, and 28 of 30 and
  17 of 20 mutants caught, with the same five survivors as release 1.0.
- Standard-cell area at the floorplan stage 10.1% below release 1.0 (15,740 against 17,517 um2), and the
  L sized from it at 53% (die 59,696 um2, 5.7% smaller).
- The specification gives the new planned size by unit from run r19's synthesis (section 4.5), and
  `scripts/check_targets.py` checks the placed count against it.

Open:
- Release 1.1 is not signed off. Run r19 is routed with no router marker, but its routed ECO stopped on
  a DRT-1231 that named a pin, which the stage's retry did not read. Fixed in 784d650: in the second start
  the retry destroyed that net's wires and the router went past pin access, but it had not finished.
  The Vt swaps, GDS, `make signoff` and the release run are still to come. Extracted setup before the ECO
  (-13.8 ps) is 5.9 ps behind release 1.0's (-7.9 ps), which the ECO and the Vt swaps brought to +5.2 ps,
  so closure is likely but not certain. The next session continues it from its last finished stage
  (the stamps are content hashes) and then runs `signoff run --release`.
- Attempt r18 (the same lane mapped inside the block) was stopped after global route at -79.6 ps setup;
  its cause and the fix that r19 carries are in `runs/r18_carry_save_lane.rst`.
- The 10% area target is met with 25 um2 to spare. The 15% aim of the study was not reached: the forms
  that reach it (the kit's full adders) miss the cycle by 98 ps or more alone.
- Workload power at TT, IR drop, skew, SLVT share and the placed count of release 1.1 come from sign-off
  and `scripts/check_targets.py` on the final layout, which has not been reached.
- `make ci` was measured at 54 minutes on an idle machine for release 1.0 (commit 237c848), within the
  60-minute aim. It has not been timed on release 1.1's smaller block.
- The five surviving mutants of the sign-off draw (numbers 10, 26, 102, 103 and 105) have no test that
  catches them; `runs/r12_mutant_tests.rst` argues each equivalent at the ports. That argument is
  reasoning, not a proof.
- The correlator's sample registers are merged by synthesis into one set, so one register bit drives about
  80 multiplier inputs. A copy of each in a process of its own with `keep` was tried in the study and was
  still merged (r17, section 4).
- Release 1.0's worst setup (+5.2 ps) and hold (+5.1 ps) margins are small. Hold at a top level, timed flat
  with this block inside, has not been measured.
- Every timing, power and drop figure that rests on the typical-only fakeram views is an estimate.
