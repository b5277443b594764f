.. =============================================================================
.. r21_port_repairs.rst : release 1.2 build with the six port repairs
.. =============================================================================

===============================================
r21 Release 1.2 build with the six port repairs
===============================================

Run r21 is a fresh clone of commit b80a511 (RTL frozen there) with an empty ``build/``, running ``make
signoff`` at the Makefile's pinned thread counts. The Vt-swap stage ran the script of commit ccb359e,
which was copied into the clone before the stage started, and the M8 strap stage of commit f74e4a8 was
added after it (sections 4 and 5). It repairs the six defects found at
the ports of release 1.1 (design review, section 3). The outline, the floorplan, the power grid and every
flow setting are those of release 1.1.

1. RTL and tests
================

Each defect has a test case of the bench, generated from the reference model by ``tests/gen_cases.py``
and run after an existing case in the same run (``+then``). Every new case was run against the RTL of
release 1.1 (commit 86c16b5) and failed there, and passes on the repaired RTL, as the table below gives.

===============  ======  =================================================  ==============================
Case             Defect  Failure on the RTL of release 1.1                  Repaired RTL
===============  ======  =================================================  ==============================
config_snapshot  P1      mismatch from beat 448 of the second slot, the     pass
                         band edge of 3 PRBs
axil_resets      P2      WIENER[40] reads the data written to WIENER[86]    pass
                         (offsets 0 and +2, odd access count)
axil_resets      P3      write answered OKAY and not performed; CONFIG      pass
                         reads 10 after a one-edge reset; handshakes in
                         the core logic reset
axil_resets      P4      handshake in the lite logic reset, then no         pass
                         response (watchdog)
solver_snapshot  P5      DOPPLER 0x22012, expected 0x33312                  pass
complete_slot    P6      first estimate 653 cycles after the last beat of   pass, 77 cycles in both slots
                         symbol 2, at most 300 allowed
===============  ======  =================================================  ==============================

The handshake monitors of ``axil_resets`` hold every run, so on the RTL of release 1.1 every run also
failed at its first access, which was accepted while the power-on core logic reset was still on. The
defects of ``axil_resets`` were shown one at a time with parts of the case generated apart, because in the
whole case the error limit stops the run in the P3 trials.

The reference model takes min_spacing and weak_ratio from the slot snapshot. No locked case changed.
``signoff run --only lock,design,bench,coverage,mutants`` passes on commit 8e786a8: 99.2% of lines and
98.7% of branches, 28 of 30 and 17 of 20 mutants. The five survivors are those of release 1.1, renumbered
by the draw (101, 102 and 104 are the former 102, 103 and 105), and stay argued in
``runs/r12_mutant_tests.rst``.

2. Synthesis and floorplan
==========================

.. code-block:: text

   Chip area for module '\wc_lane$westerly_chest.u_output_lanes.g_lane[0].u_lane': 6283.090620
   Chip area for module '\westerly_chest': 17110.784720
   Chip area for top module '\westerly_chest': 23393.875340
   Standard cells               15826 um2
   start utilisation 53.2% of an L of 47201 um2 (core box 293.652 x 196.020 um), target 53%

The repairs add 405 cells (121,851 against 121,446) and 86 um2 at the floorplan stage. The lane module is
13.8 um2 larger than in r19 although its RTL is unchanged; the cause was not traced. The outline of
release 1.1 is kept at 53.2%.

3. Placement to detailed route
==============================

Setup at SS by stage against run r19, the release 1.1 build, is given in the table below.

======================  ====================  ====================
Stage                   r21 WNS (ps)          r19 WNS (ps)
======================  ====================  ====================
Global placement        -27.3                 +7.0
Detailed placement      -16.6                 +0.2
Clock tree              -21.2, hold +9.3      +5.1, hold +5.0
Global route            -43.6 (TNS -3,309)    -44.8 (TNS -1,941)
Detailed route          -19.4, hold -7.0      -13.8, hold -1.5
======================  ====================  ====================

Global route had no overflow and the detailed route ended with 0 markers. Every miss from placement on is
in the lane's tap and rotation terms and pilot sums, as in r19. At the clock tree the worst path was launched
by ``tap_product[1][459]``, an LVT scan flop 91 ps from clock to QN, through 26 SLVT gates:

.. code-block:: text

   513.5 ^ u_output_lanes.g_lane[0].u_lane.tap_product[1][459]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   604.9 v u_output_lanes.g_lane[0].u_lane.tap_product[1][459]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
  1440.0 ^ u_output_lanes.g_lane[0].u_lane.tap_term[1][144]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -23.4   slack (VIOLATED)

4. Routed ECO and Vt swaps
==========================

The routed ECO (14 threads) took setup from -19.4 ps to -5.7 ps and hold from -7.0 ps to +5.0 ps, and its
router ended with 0 markers, where r19 and r20 had kept 32:

.. code-block:: text

   before ECO: setup -19.4 ps (TNS -167.5), hold -7.0 ps (TNS -27.1), slew 32, capacitance 0, router markers 0
   after ECO: setup -5.7 ps (TNS -16.3), hold 5.0 ps (TNS 0.0), slew 0, capacitance 0, router markers 0

The 17 endpoints still missing were lane terms and pilot sums launched by LVT scan flops. Their gates were
SLVT already, so the Vt-swap stage was allowed to give a scan flop the SLVT flavour of its footprint, about
14 ps faster from clock to QN at SS (commit ccb359e). The first attempt stopped in the stage's second
session:

.. code-block:: text

   [ERROR FLW-0073] no instance u_output_lanes.g_lane[0].u_lane.tap_product[1][458]$_DFF_P_ or master SDFHx1_ASAP7_75t_SL for a Vt swap

The swap list holds names with escaped brackets, and reading its lines as Tcl lists dropped the
backslashes. The stage now splits each line on white space (commit 896c0c6); every listed name was then
found in the database. The second attempt swapped eight flops (five lane product registers and three
registers of the solve stage and correlator) and four gates:

.. code-block:: text

   before Vt swaps: setup -5.7 ps (TNS -16.3), hold 5.0 ps, slew 0, capacitance 0
   Vt swaps applied: 12 cells
   after Vt swaps: setup 5.2 ps (TNS 0.0), hold 5.0 ps, slew 0, capacitance 0

5. Sign-off
===========

The first sign-off, ``make signoff`` on a checkout of 896c0c6 with r21's build (every stage up to date
by content), passed 27 checks and failed the static drop on VDD:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1482 s
         fail drop/VDD: 2.2014 % (at most 2), 15.4 mV at u_output_lanes.g_lane[0].u_lane.tap_term[0][211]$_DFF_P_ (199.557, 46.17)

Every instance with more than 11 mV of drop lies in the rows just above banks 0 to 3 (x 140 to 215 um,
y 40 to 50 um). That strip of 75 x 18 um draws 1.3 of the 64.65 mW, most of it in the macro clock buffers
(BUFx8, 17 uW each), the tree leaves and their delay buffers, which the tree builder puts beside the macro
clock pins. An M7 strap takes its current from M8 only every 21.6 um. M8 and M9 carry supplies alone, so
a new stage on the routed block (``flow/supply_straps.tcl``, before the final stage) adds M8 straps
between the grid's own, with the grid's own V7 and V8 vias, and no signal wire moves.

The first form of the stage (commit f74e4a8) added one strap halfway and copied every via under the lower
strap. The drop fell to 1.99% on VDD and 1.42% on VSS, but the copied V1 to V6 stacks broke the deck's via
spacing:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 695 s
         fail rule/V1.S.1: 1043 of 'Min. spacing between V1 instances on parallel M2 tracks, if they are not aligned with each other : 27nm'
         fail rule/V4.S.1-2-3: 4 of 'Min. spacing between V4 : 33nm' at (200.41, 38.71)

The stage now copies only the vias that have M8 as a layer, and only where the M7 or M9 strap they reach
lies under them, and it adds three straps at a quarter of the pitch (commit 17b4f7b): 24 straps and 528
vias on each supply.

The third sign-off, ``make signoff`` on a checkout of 17b4f7b, redid the strap stage, the final stage,
the GDS and the views, and ended in SIGNOFF PASS with 28 checks after 47 minutes, 37 of them in
the sign-off itself:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 846 s
   PASS  slack        36 of 36 items passed, 894 s
   PASS  ir           2 of 2 items passed, 1524 s
   SIGNOFF PASS westerly_chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop is 1.91% (13.4 mV) on VDD, still at the same flop, and 1.36% on VSS. The straps cost 0.1 ps of
setup (+5.1 ps, worst path now in the correlator's partial products) through their coupling to M7, and hold
is +9.9 ps at SS and +5.7 ps at FF. The sign-off figures of this run are in ``runs/signoff.csv``, the
worst paths in ``runs/r21_paths.txt`` and the routed wires in ``runs/r21_layout_routed.png``.

======================  ====================  ====================  ====================
Sign-off                896c0c6               f74e4a8               17b4f7b
======================  ====================  ====================  ====================
Verdict                 FAIL (ir)             FAIL (drc)            PASS
VDD drop                2.20%                 1.99%                 1.91%
VSS drop                1.54%                 1.42%                 1.36%
Setup SS, hold FF       +5.2 ps, +5.0 ps      +5.2 ps, not read     +5.1 ps, +5.7 ps
DRC                     pass                  1,047 markers         pass
======================  ====================  ====================  ====================

6. Not checked
==============

- A rebuild of 17b4f7b from an empty ``build/``. The stages up to the routed ECO ran from b80a511, whose
  files they read equal those of 17b4f7b; the later stages were redone by make from their changed inputs.
  Run r22 (``runs/r22_release_1.2_rebuild.rst``) made that rebuild, from a clean checkout of 3bee8f7.
- The drop below M7 was not analysed, and the grid below M8 was not changed.
- The LANES = 4 form of defect P1 (a slot-start beat behind a held DMRS beat).
