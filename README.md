# westerly_chest

westerly_chest is a dual-Doppler PDSCH channel estimator for NR reception on high-speed trains in a
single-frequency network, hardened as one flat ASAP7 block at 1.0 GHz with nine SRAM macros and an
L-shaped outline. It finds the two Doppler clusters from the TRS, solves a two-cluster least-squares fit at
the DMRS symbols, and sends Wiener-interpolated, re-rotated estimates for up to 69 PRBs and four antennas to
the equalizer. The block is **signed off**: in run r16, `make signoff` from a clean checkout ended in
SIGNOFF PASS (27 checks passed, none failed), the project's own sign-off scripts passed on the same
layout, and the release run (`signoff run --release`) passed too: release 1.0 (`runs/release_1.0.rst`).

![Run r16 by unit: the L outline and notch, the nine macros, cells coloured by top-level unit, pins by interface](doc/layout.png)

Run r16 by unit (`scripts/unit_picture.py` on the final DEF and netlist): the notch in the north-east is
left to the demapper, the seven estimate banks sit on the south edge and the TRS pair against the notch.
The routed wires of the same run are in `runs/r16_layout_routed.png`.

## Targets and results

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
The function checks take 4 cores and the flow 10.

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
| `flow/` | Constraints, ORFS synthesis settings and the OpenROAD stages |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | The project's own checks and pictures |
| `doc/` | Specification, interface, design review, integration notes and bench results |
| `runs/` | Run table and records |

## State

The specification, reference model, full-size RTL, testbench, the flow from synthesis to GDS with its
routed ECO and Vt-swap stages, the hand-off views and the integration notes are in place. The RTL was
frozen at commit 18274b1, and one change from a report followed it (commit 17ecf59, specification
section 9).

Closed in run r16 (`runs/r16_clean_signoff.rst`), from a clean checkout:
- `make signoff`: SIGNOFF PASS, 27 checks passed; lock (compared in the release run), frozen, antenna,
  rebuilt, levels, faults and record not applicable, each with the command's reason. Setup +5.2 ps at SS
  and hold +5.1 ps at SS and FF in both modes on sign-off's own extraction, no slew, capacitance or fanout
  miss, no open net, 0 router markers. The pending list is empty.
- The project's scripts on the same layout: scan shift simulation of the final netlist through all eight
  chains, the four-state reset check, and `scripts/check_targets.py` (skew with the macro clock pins
  counted, SLVT share, placed cells against the corrected plan, utilisation of the L, layers).
- r11's 32 open nets: the Vt-swap stage lost them again on r16 and its own wire check stopped it
  (FLW-0071). The wires are dropped by the global router while the resizer swaps, not when the
  incremental route ends as r11 had it. The stage now lets the resizer choose the swaps and applies them
  in a second session by the database alone (commit 5b644aa), which keeps every wire.
- Register skew within 80 ps for each clock and across both, at SS and FF, with the macro clock pins now
  counted by the scripted check (r10: 91.1 and 107.4 ps). The tree stage needs 3,429 endpoint hold cells
  (r10: 10,239).
- The hand-off views are built by `make views`; `make check-views` passes at SS, TT and FF (778 port
  checks each within 8 ps).
- The planned size is corrected to the measured one (specification, section 4.5), and DR-7 and DR-8 are
  decided from runs (r13, r14).
- Release 1.0: `signoff run signoff/westerly_chest.toml --release` on r16's build, from a fresh clone of
  commit 0a57be3, ended in SIGNOFF PASS with 29 checks passed, lock and record among them
  (`runs/release_1.0.rst`).

Open:
- `make ci` took 61 minutes on a clean clone (r16, section 4), run beside the r16 flow on the same 15
  cores, against the 20-minute aim. Synthesis and timing-driven global placement of the full block take
  50 of them; the aim cannot be met while CI places the full-size block. On an otherwise idle machine a
  second clean clone (commit 237c848) passed (rc=0) in 54 minutes.
- The five surviving mutants of the sign-off draw (numbers 10, 26, 102, 103 and 105) have no test that
  catches them; `runs/r12_mutant_tests.rst` argues each equivalent at the ports. That argument is
  reasoning, not a proof.
- The sample copies of the correlator are merged by synthesis into one set of registers, so one register
  bit drives about 80 multiplier inputs (r11, section 3). The fix, `keep` on each copy's own process, was
  not made: setup is met at +5.2 ps and the RTL is frozen, so it waits for a change that needs a new pass.
- The worst setup (+5.2 ps) and hold (+5.1 ps) margins are small. Hold at a top level, timed flat with
  this block inside, has not been measured.
- Every timing, power and drop figure that rests on the typical-only fakeram views is an estimate.
