# westerly_chest

westerly_chest is a dual-Doppler PDSCH channel estimator for NR reception on high-speed trains in a
single-frequency network, hardened as one flat ASAP7 block at 1.0 GHz with nine SRAM macros and an
L-shaped outline. It finds the two Doppler clusters from the TRS, solves a two-cluster least-squares fit at
the DMRS symbols, and sends Wiener-interpolated, re-rotated estimates for up to 69 PRBs and four antennas to
the equalizer.

Release 1.1 is **signed off**: in run r20, `make signoff` from a clean checkout of commit e2f44ab ended in
SIGNOFF PASS (27 checks), and the release run (`signoff run --release`) on the same build passed with 29
checks (`runs/release_1.1.rst`; figures committed in 7a0b7f8). It is the function of release 1.0 in 10.1%
less cell area at the floorplan stage and a 5.7% smaller die. Release 1.0 (run r16, commit 0a57be3) stays
signed off and buildable (section "Releases").

![Run r20 by unit: the L outline and notch, the nine macros, cells coloured by top-level unit, pins by interface](doc/layout.png)

Run r20 (release 1.1) by unit (`scripts/unit_picture.py` on the final DEF and netlist): the notch in the
north-east is left to the demapper, the seven estimate banks sit on the south edge and the TRS pair against
the notch. The routed wires of the same run are in `runs/r20_layout_routed.png`, its worst paths at SS and
FF in `runs/r20_paths.txt`; release 1.0's are in `runs/r16_layout_routed.png` and `runs/r16_paths.txt`.

## Releases

| Release | Commit | Run | State |
|---|---|---|---|
| 1.0 | 0a57be3 (design and flow of 90c542c) | r16, `runs/release_1.0.rst` | SIGNOFF PASS, release run passed |
| 1.1 | 7a0b7f8 (design and flow of e2f44ab, RTL frozen at 9d293a2) | r20, `runs/release_1.1.rst` | SIGNOFF PASS, release run passed |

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

The synthesis figures of release 1.1 (runs r19 and r20, whose synthesis is the same) against release 1.0
(r16 and r10) are given in the table below.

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

Run r20 repeated r19 from a clean clone of commit e2f44ab on a new machine: the same -13.8 ps before the
routed ECO, then -4.6 ps after it (r19: -2.6 ps, before the reroute rounds were added) and +5.2 ps after two
Vt swaps (r19: one), then sign-off passed.
Its figures against release 1.0, from `runs/signoff.csv` (written by r20's `--record`, compared by the
release run) and `scripts/check_targets.py` on the same layout:

| Target | Specification | Release 1.0 (r16) | Release 1.1 (r20) | State |
|---|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 5% OCV, 30 ps | +5.2 ps | +5.2 ps (TT +262.3, FF +300.4) | met |
| Hold | 8 ps, SS and FF | +5.1 ps | +5.7 ps SS, +6.1 ps FF | met |
| Scan shift setup, SS | 100 MHz | +967 ps | +961 ps | met |
| Skew, core_clk with macros | within 80 ps | 56.7 ps SS, 31.4 ps FF, 70.1 ps both clocks | 65.6 ps SS, 40.7 ps FF, 65.6 ps both clocks | met |
| Port budgets | 400, 500, 550, 900 ps | pass | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16 | met |
| SLVT share | at most 32% | 8.3% | 6.7% (8,357 of 125,310) | met |
| Slew, capacitance | no pin over | 0, 0 | 0, 0 | met |
| Static IR drop | within 2% per rail | 1.31% VDD, 1.37% VSS | 1.18% VDD, 1.85% VSS | met |
| Workload power, TT | must not rise | 66.67 mW | 63.61 mW | met (estimate) |
| Throughput | 98 to 102% | 100.0% | 100.0% | met |
| Bit-exact, coverage, mutants | 12 runs; 90%; 26/30, 14/20 | pass; 98.9/98.2%; 28, 17 | pass; 98.9/98.2%; 28, 17 | met |
| Sign-off cell_area_um2 | reported | 19,754.7 um2 | 17,842.8 um2 (-9.7%) | |
| Placed cells | within +5% of plan | 141,477 | 125,310 (plan 140,200) | met |
| Die area | at most 63,400 um2 | 63,326 um2 | 59,696 um2 | met |
| Routing, DRC, LVS | M1 to M7, decks | pass | pass | met |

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
The function checks take 4 cores and the flow 10. The CI build places for wirelength alone, because its
gates (constraints, macros, supplies, floorplan and scan) do not depend on timing; `make signoff` places
timing-driven. The requirements aim at 20 minutes for CI. On a clean clone of ba6aebc with an empty HOME,
`.ci/run` passed in 9 min 35 s, measured beside a 12-thread layout run, as the table below gives.

| Part of `make ci` | Minutes |
|---|---|
| Function checks beside the flow: lock, design, bench and coverage 0.7, mutants 4.8 | 4.8 |
| Synthesis | 4.0 |
| Floorplan, macros, pins, power grid, scan replacement | 1.3 |
| Global placement, wirelength-driven (timing-driven: 22.7 on 86c16b5) | 0.9 |
| Scan stitch, placement gates in both modes, detailed placement with repair | 1.7 |
| `signoff run --early` | 1.4 |
| Floorplan and scan script, four-state reset check | 0.2 |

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

Release 1.1 is closed: run r20 (`runs/release_1.1.rst`) ran `make signoff` from a clean clone of e2f44ab in
151 minutes at the pinned thread counts, SIGNOFF PASS with 27 checks and the project's own scripts
passing, and the release run passed with 29 (lock and record among them). `make ci` on a fresh clone of
1a9d5d5 with an empty HOME passed in 2,101 s (35 minutes), within the 60-minute aim; it had taken 54 minutes
on release 1.0.

Closed for release 1.1:
- Thread counts pinned per stage; release 1.0 rebuildable from its commit (section "Releases").
- The product study (`runs/r17_product_study.rst`), the RTL frozen at 9d293a2, cell area at the floorplan
  10.1% below release 1.0, the L sized from it at 53% (die 5.7% smaller), the planned size by unit in the
  specification (section 4.5) checked against the placed count.
- Every target of the table above, at SS and FF, in both modes; workload power 4.6% lower.
- The layout pictures, worst paths and bench tables come from r20 (`doc/layout.png`,
  `runs/r20_layout_routed.png`, `runs/r20_paths.txt`, `doc/bench_results.rst`).

Open:
- The routed ECO's router ends with 32 markers of its own (13 shorts among them) on 22 signal nets, in
  r19 and again in r20; the reroute rounds that commit e2f44ab added in the same session left them at 32.
  Sign-off's routing check and its LVS trace of the GDS find 0 shorts and 0 violations on the final
  layout, so the release passes, but the difference was not traced. In r19 a route of those nets in a
  fresh session cleared them; that stage is not yet in the flow. The run record of r20 is not yet written
  beyond the release note, and r19's record stops before its ECO result (build lost with its machine).
- The integration notes (`doc/integration.rst`) still describe release 1.0's outline and figures.
- The 15% area aim was not reached: the forms that reach it (the kit's full adders) miss the cycle by 98 ps
  or more alone (r17).
- VSS drop rose to 1.85% (limit 2%); its cause was not analysed.
- The five surviving mutants (10, 26, 102, 103, 105) are argued equivalent at the ports in
  `runs/r12_mutant_tests.rst`; that is reasoning, not a proof.
- The correlator's sample registers are merged by synthesis, one bit driving about 80 multiplier inputs;
  a `keep` copy was still merged (r17, section 4).
- Setup (+5.2 ps) and hold (+5.7 ps) margins are small; hold at a top level has not been measured.
- Every timing, power and drop figure that rests on the typical-only fakeram views is an estimate.
