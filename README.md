# westerly_chest

westerly_chest is a dual-Doppler PDSCH channel estimator for NR reception on high-speed trains in a
single-frequency network, hardened as one flat ASAP7 block at 1.0 GHz with nine SRAM macros and an
L-shaped outline. It finds the two Doppler clusters from the TRS, solves a two-cluster least-squares fit at
the DMRS symbols, and sends Wiener-interpolated, re-rotated estimates for up to 69 PRBs and four antennas to
the equalizer. The block is **not signed off**: the sign-off run of r11 passed 25 checks, timing, power, DRC and function among them, and failed routing, lvs and parasitics on the same 32 nets, which the flow's last ECO stage left without wires (see State).

![Run r11 by unit: the L outline and notch, the nine macros, cells coloured by top-level unit, pins by interface](doc/layout.png)

Run r11 by unit (`scripts/unit_picture.py` on the final DEF and netlist): the notch in the north-east is
left to the demapper, the seven estimate banks sit on the south edge and the TRS pair against the notch.
The routed wires of the same run are in `runs/r11_layout_routed.png`.

## Targets and results

The figures come from run r11 (`runs/r11_second_full_pass.rst`): `make` from synthesis to GDS on the RTL
of commit 17ecf59 and the flow of commit 36ae879, then `signoff run signoff/westerly_chest.toml
--record -j 13` (sign-off figures, also in `runs/signoff.csv`) and the project's own scripts on the same
database. Each target of the specification is given in the table below against its measured figure.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps | +5.3 ps WNS in func at SS, no endpoint misses (sign-off slack, 36 of 36 items) | met, but see lvs below |
| AXI4-Lite clock | 500 MHz, synchronous with core_clk | its own paths have over 500 ps of slack at SS; timed with core_clk as one group | met |
| Scan shift | 100 MHz | shift mode setup and hold met at SS, TT and FF (sign-off slack) | met |
| Hold | 8 ps uncertainty, SS and FF | +5.1 ps at SS and at FF, func and shift (sign-off slack) | met |
| Clock skew | within 80 ps | core_clk registers and macros spread 56.8 ps at SS and 31.5 ps at FF; 70.2 ps across both clocks at SS (`scripts/check_targets.py`, macros in a session of their own) | met |
| Port budgets | 400, 500, 550 and 900 ps | sign-off sdc (21 of 21), constrained (19 of 19), exceptions (3 of 3) and clocks (16 of 16) pass in both modes | met |
| SLVT share | at most 32% of cells | 8.3% (11,782 of 141,477 cells) | met |
| Starting utilisation | 53% | 53.4% of the fixed L at the floorplan; 55.1% after routing | met |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal net above M7; supply straps on M1 to M3 and M5 to M9; sign-off routing fails on 32 open nets | **not met** |
| Static IR drop | within 2% per rail | 1.31% on VDD and 1.37% on VSS at 66.7 mW (sign-off ir and power, bench workload) | met |
| Output throughput, 30% ready drops | within 2% of min(LANES/4, 0.70) | 100.0% (sign-off bench, run `workload`) | met |
| Bit-exact estimates | against the reference model | all 12 testbench runs pass on the RTL and on the synthesised and final netlists (sign-off bench and gatesim, `doc/bench_results.rst`) | met |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | sign-off coverage and mutants pass; the draw leaves 2 and 3 survivors, argued in `runs/r12_mutant_tests.rst` | met |
| Layout checks | sign-off DRC, LVS, grid, placement | drc, grid, placement and macros pass; lvs and parasitics fail on the same 32 open nets | **not met** |
| Placed cells | planned 154,000 (135,000 synthesised) | 141,477 after routing, fill and taps left out (136,441 synthesised) | met |
| Outline | die at most 63,400 um2 | 63,326 um2, fixed at 306.99 x 206.28 um | met |
| Macro area | at least 7,700 um2 | 7,725 um2 | met |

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
routed ECO, the hand-off views and the integration notes are in place. `make ci` runs the function checks
(lock, design, bench, coverage, mutants) beside the flow through placement, with its constraint, floorplan,
early sign-off and four-state checks. The RTL was frozen at commit 18274b1, and one change from a report
followed it (commit 17ecf59, specification section 9). The block is not signed off: the sign-off run of r11
ended in SIGNOFF FAIL on routing, lvs and parasitics alone, all three on the same 32 open nets.

Closed in run r11:
- Setup at SS (+5.3 ps, r10: -24.2 ps) and hold at SS and FF (+5.1 ps, r10: -3.3 ps) in both modes, with no
  slew, capacitance or fanout miss, on sign-off's own extraction.
- Register skew within 80 ps for each clock and across both, at SS and FF, with the macro clock pins
  counted (r10: 91.1 and 107.4 ps). The tree stage needs 3,429 endpoint hold cells (r10: 10,239).
- Scan chains reordered after the tree. The scan shift simulation of the final netlist passes through all
  eight chains (17,050 scan flops), and the four-state reset check passes.
- The routed ECO stage repairs the routed block and routes only the nets that it changed (runs r15, r11).
- Sign-off passed lock, size, design, bench, structure, coverage, mutants, crossings, placement, equiv,
  gatesim, grid, rtl, drc, macros, power, electrical, slack, corners, ir, exceptions, constrained,
  clocks, sdc and goals (25 checks). Its figures are in `runs/signoff.csv`, written by the run's `--record`.
- The planned size is corrected to the measured one (specification, section 4.5), and DR-7 and DR-8 are
  decided from runs (r13, r14). Four of r10's nine mutant survivors have a test that catches them, and the
  other five are argued equivalent at the ports (r12).
- Hand-off views (GDS, LEF, Liberty at SS, TT and FF with early views, netlist, SPEF, SDC for both modes)
  are built by `make views`, and each Liberty view passes its check against flat timing within 8 ps.

Open, each with its figure in `signoff/pending`:
- routing, lvs and parasitics: 32 nets have no wires in the final layout. They are the nets of the 11 cells that
  the Vt-swap stage (`flow/eco_vt.tcl`) swapped, which were wired in its input. Ending the incremental
  global route that the swaps ran in removed their wires. The stage no longer ends it and now fails when a
  net loses its wires, and the routing ECO reroutes such nets; neither fix has been run on the full block.
- The sample copies of the correlator are merged by synthesis into one set of registers, so one register
  bit drives about 80 multiplier inputs (r11, section 3). The fix, `keep` on each copy's own process, is
  for the next pass, which must rebuild from synthesis.
- `make signoff` has not yet run from a clean checkout with the stages of this commit: r11 ran its stages
  one by one, and the Vt-swap stage was added after the ECO of that run.
- `make ci` took 55 minutes on a clean checkout before its function checks ran beside the flow. It has not
  been measured again.

