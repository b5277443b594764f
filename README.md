# westerly_chest

westerly_chest is a dual-Doppler PDSCH channel estimator for NR reception on high-speed trains in a
single-frequency network, hardened as one flat ASAP7 block at 1.0 GHz with nine SRAM macros and an
L-shaped outline. It finds the two Doppler clusters from the TRS, solves a two-cluster least-squares fit at
the DMRS symbols, and sends Wiener-interpolated, re-rotated estimates for up to 69 PRBs and four antennas to
the equalizer.

Release 1.2 is **signed off**. It repairs six defects found at the ports of release 1.1 (design review,
section 3). In run r22, `make signoff` from a clean checkout of the release commit 3bee8f7 with an empty
`build/` ended in SIGNOFF PASS (28 checks) with the project's own sign-off scripts passing, and the release
run (`signoff run --release`) on that build passed with 29 checks (`runs/r22_release_1.2_rebuild.rst`,
`runs/release_1.2.rst`). Releases 1.0 and 1.1 stay signed off and buildable (section "Releases").

![Run r22 by unit: the L outline and notch, the nine macros, cells coloured by top-level unit, pins by interface](doc/layout.png)

Run r22 (release 1.2) by unit (`scripts/unit_picture.py` on the final DEF and netlist): the notch in the
north-east is left to the demapper, the seven estimate banks sit on the south edge and the TRS pair against
the notch. The routed wires are in `runs/r21_layout_routed.png` and the worst paths at SS and FF in
`runs/r21_paths.txt`, both drawn from run r21, whose final DEF and netlist r22 repeats byte for byte;
those of earlier releases are under their runs (r16, r20).

## Releases

The signed-off releases are given in the table below.

| Release | Commit | Run | State |
|---|---|---|---|
| 1.0 | 0a57be3 (design and flow of 90c542c) | r16, `runs/release_1.0.rst` | SIGNOFF PASS, release run passed |
| 1.1 | 7a0b7f8 (design and flow of e2f44ab, RTL frozen at 9d293a2) | r20, `runs/release_1.1.rst` | SIGNOFF PASS, release run passed |
| 1.2 | 3bee8f7 (design and flow of 17b4f7b, RTL frozen at b80a511) | r22, `runs/release_1.2.rst` | SIGNOFF PASS from a clean checkout, release run passed |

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
checkout. Every stage is redone when the content of one of its inputs changes, and only then.

## Release 1.2: port repairs

The six repairs are listed in the table below, each with the bench case that failed on the RTL of release
1.1 and passes now (`runs/r21_port_repairs.rst`, section 1). Each case runs after an existing case in the
same bench run, since the bench has twelve runs at most.

| Defect | Repair | Case |
|---|---|---|
| A configuration write after a slot-start beat transferred reached that slot | Each input-buffer entry keeps the configuration of its slot-start beat's transfer | `config_snapshot` |
| A write caught by a core reset was performed on the word of the access before it | A core reset leaves the request toggle alone; the core copies it into its acknowledge toggle during its logic reset | `axil_resets` |
| A core reset seen at one edge was missed by the AXI4-Lite side | The lite side is held for the whole core reset window | `axil_resets` |
| An access presented just after lite_rst_n fell was accepted and dropped | Lite logic reset one lite cycle behind the synchronizer, readies held low by it, a ready only for valids seen twice | `axil_resets` |
| The grid search read SOLVER live | TRS beats carry their slot's SOLVER values to the search | `solver_snapshot` |
| Unmatched DMRS symbols after a complete slot delayed its output | They are discarded at the slot control, which flags them | `complete_slot` |

An AXI4-Lite access now takes one lite cycle more, so the workload run takes 175,205 cycles (174,941 in
release 1.1) at the same throughput. The synthesis grew by 405 cells and 86 um2, and the outline of release
1.1 is kept. Two flow stages changed. The Vt-swap stage may give a scan flop the SLVT flavour of its
footprint; in r22 it swapped eight flops and four gates, which took setup from -5.7 ps to +5.2 ps. A new
stage on the routed block adds three M8 supply straps at a quarter pitch between each pair of the grid's
own, because without them the block dropped 2.20% on VDD in the rows above the estimate banks, where the
macro clock buffers gather (`runs/r21_port_repairs.rst`, section 5).

Setup at SS by stage of run r22 against run r19 of release 1.1 is given in the table below.

| Stage | r22 | r19 |
|---|---|---|
| Global placement | -27.3 ps | +7.0 ps |
| Detailed placement | -16.6 ps | +0.2 ps |
| Clock tree | -21.2 ps, hold +9.3 ps | +5.1 ps, hold +5.0 ps |
| Global route | -43.6 ps (TNS -3,309 ps), no overflow | -44.8 ps (TNS -1,941 ps), no overflow |
| Detailed route, extracted | -19.4 ps, hold -7.0 ps, 0 router markers | -13.8 ps, hold -1.5 ps, 0 router markers |
| Routed ECO | -5.7 ps, hold +5.0 ps, 0 router markers | -2.6 ps, 32 router markers |
| Vt swaps | +5.2 ps, hold +5.0 ps | +5.2 ps |

The targets of release 1.2 are given in the table below against release 1.1. Sign-off figures come from
`runs/signoff.csv` (written by r22's sign-off with `--record`, compared by the release run), and skew,
SLVT share and placed cells from `scripts/check_targets.py` on the same layout.

| Target | Specification | Release 1.1 (r20) | Release 1.2 (r22) | State |
|---|---|---|---|---|
| Setup, func, SS | 1.0 GHz, 5% OCV, 30 ps | +5.2 ps (TT +262.3, FF +300.4) | +5.1 ps (TT +253.2, FF +294.8) | met |
| Hold, func and shift | 8 ps, SS and FF | +5.7 ps SS, +6.1 ps FF | +9.9 ps SS, +5.7 ps FF | met |
| Scan shift setup, SS | 100 MHz | +961 ps | +966 ps | met |
| Skew, core_clk with macros | within 80 ps | 65.6 ps SS, 40.7 ps FF, 65.6 ps both clocks | 60.0 ps SS, 37.0 ps FF, 60.0 ps both clocks | met |
| Port budgets | 400, 500, 550, 900 ps | pass | sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16 | met |
| SLVT share | at most 32% | 6.7% (8,357 of 125,310) | 7.0% (8,874 of 127,516) | met |
| Slew, capacitance | no pin over | 0, 0 | 0, 0 | met |
| Static IR drop | within 2% per rail | 1.18% VDD, 1.85% VSS | 1.91% VDD, 1.36% VSS | met |
| Workload power, TT | reported | 63.61 mW | 64.69 mW (+1.7%) | estimate |
| Throughput, 30% ready drops | 98 to 102% | 100.0% | 100.01% | met |
| Bit-exact estimates | RTL and both netlists | 12 of 12 runs | 12 of 12 runs, four with a second case | met |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 98.9/98.2%; 28, 17 | 99.2/98.7%; 28, 17 | met |
| Sign-off cell_area_um2 | reported | 17,842.8 um2 | 18,114.4 um2 (+1.5%) | |
| Placed cells | within +5% of plan | 125,310 (plan 140,200) | 127,516 (plan 140,200) | met |
| Die area | at most 63,400 um2 | 59,696 um2 | 59,696 um2 | met |
| Routing, DRC, LVS | M1 to M7, decks | pass | pass, 0 router markers, 713,062 um of wire | met |

The bench runs against the reference model, on the RTL and both netlists, are in `doc/bench_results.rst`
(written by `scripts/bench_table.py` from r22's sign-off). Earlier releases' figures are in their release
notes and run records.

The requirements estimated about 48,000 placed cells. The plan was corrected to the measured size once
the RTL was frozen, and is given by unit in the specification (section 4.5): 121,400 synthesised and
140,200 placed cells at LANES = 1, the lowest setting.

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

Release 1.2 is closed: run r22, `make signoff` from a clean checkout of 3bee8f7 with an empty `build/`
(`runs/r22_release_1.2_rebuild.rst`), ended in SIGNOFF PASS with the project's own scripts passing, and
the release run on its build passed (`runs/release_1.2.rst`). `make ci` on a clean clone of ba6aebc
passed in 9 min 35 s, within the 20-minute aim of the requirements.

Closed for release 1.2:
- The six port defects of release 1.1, each with a bench case that failed on the RTL of release 1.1 and
  passes on the RTL and on the synthesised and final netlists (sign-off bench and gatesim).
- The reference model and case generator take SOLVER from the slot snapshot; no locked case changed.
- The interface specification and the specification state the pilot flow control and the port behaviour
  that were missing, and the reset timing of the repaired AXI4-Lite side.
- CI places for wirelength alone and takes under 20 minutes, with every check that the requirements put
  in it.
- Every target of the release 1.2 table, at SS and FF, in both modes.

Open:
- An AXI4-Lite access takes one lite cycle more than in release 1.1. An access whose valids are seen at
  the two lite edges before lite_rst_n is synchronized is still accepted and dropped without a response,
  as an access in flight at a lite reset (interface specification, section 5).
- The LANES = 4 form of the snapshot defect (a slot-start beat behind a held DMRS beat) was not simulated;
  the bench is built at LANES = 1.
- The integration notes (`doc/integration.rst`) still give release 1.0's outline, pins and figures.
- The 15% area aim was not reached: the forms that reach it (the kit's full adders) miss the cycle by 98 ps
  or more alone (r17).
- The static drop on VDD is 1.91% against 2%. The drop below M7 was not analysed, and the grid below M8
  was not changed.
- The five surviving mutants (10, 26, 101, 102, 104 in this draw) are argued equivalent at the ports in
  `runs/r12_mutant_tests.rst`; that is reasoning, not a proof.
- The correlator's sample registers are merged by synthesis, one bit driving about 80 multiplier inputs;
  a `keep` copy was still merged (r17, section 4).
- Setup (+5.1 ps) and hold (+5.7 ps at FF) margins are small; hold at a top level has not been measured.
- Every timing, power and drop figure that rests on the typical-only fakeram views is an estimate.
