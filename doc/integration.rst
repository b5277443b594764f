.. =============================================================================
.. integration.rst : block datasheet for chip integration
.. =============================================================================

==================================
westerly_chest integration notes
==================================

1. Block
========

westerly_chest is delivered as one flat ASAP7 hard macro with an L-shaped outline, nine fakeram SRAM
macros inside it and a single supply pair. It runs core_clk at 1.0 GHz and lite_clk at 500 MHz. The
modem places four copies. This document describes release 1.0, and its figures come from run r16
(``runs/r16_clean_signoff.rst``), the whole flow and sign-off from a clean checkout, unless a figure names
another run. Releases 1.1 (run r20) and 1.2 (run r22) are signed off with a smaller L (die 297.972 um x
200.340 um, specification section 4.5); that outline, its pin spans and figures have not yet been carried
into these notes, so the tables below are release 1.0's, and the picture is release 1.2's. The outline and
pins of release 1.0 are those of every run from r10 to r16. The README gives the sign-off state. Figures that rest on the
typical-only fakeram views are marked as estimates.

.. image:: layout.png
   :alt: Run r22 by unit: the L outline, the nine macros, cells coloured by top-level unit, pins by interface

The picture is written by ``make picture`` (``scripts/unit_picture.py``) from the final DEF and netlist.
The netlist is flat, so cells without a hierarchical name take the unit of the nearest named register in
the netlist.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is the die box less its north-east corner, which is left to the demapper's pilot buffer. The
dimensions, fixed since run r10, are given in the table below, with the origin at the south-west corner.

=============  ==========================================  ===================
Item           Extent (um)                                 Size
=============  ==========================================  ===================
Bounding box   x 0 to 306.990, y 0 to 206.280              63,326 um2
Notch          x 183.762 to 306.990, y 113.400 to 206.280  123.228 x 92.880 um
L outline      bounding box less the notch                 51,880 um2
Core           x 2.160 to 304.830, y 2.160 to 204.120      less the notch
=============  ==========================================  ===================

The notch is 40.1% of the width and 45.0% of the height. Inside the block it holds no rows, cells,
wiring or pins, and the block keeps a routing blockage on M1 to M9 over it.

2.2 Pins
--------

Every signal pin is a 0.024 um by 0.240 um rectangle on a routing track, set on its edge and reaching
0.240 um into the block. The pin groups are given in the table below. Positions are the span of the
group along its edge.

=============================  ============================  =====  =======  =====  ===================
Interface                      Edge                          Layer  Pins     Pitch  Span (um)
=============================  ============================  =====  =======  =====  ===================
Pilot stream (s_axis_pilot_*)  Notch, north-facing, y 113.4  M5     142      0.240  x 227.328 to 263.736
Estimate (m_axis_est_*)        West, x 0                     M4     135      0.192  y 112.224 to 137.976
AXI4-Lite (s_axil_*)           South, y 0                    M5     106      0.240  x 60.576 to 85.800
Clocks and resets              South, y 0                    M5     4        0.240  x 86.016 to 86.760
Scan                           South, y 0                    M5     17       0.240  x 86.976 to 90.840
VDD, VSS                       Straps over the L             M9     14 + 14  21.6   section 6
=============================  ============================  =====  =======  =====  ===================

On the south edge the order from west to east is the AXI4-Lite group, core_clk, core_rst_n, lite_clk,
lite_rst_n, scan_en, the scan inputs and the scan outputs. The pin-by-pin positions are those of the LEF
abstract (section 8.2).

2.3 Abutment
------------

The block expects its neighbours as given in the table below.

=========================  ===========================================================================
Neighbour                  Placement
=========================  ===========================================================================
Demapper pilot buffer      In the notch, against its north-facing edge. The pilot pins face into the
                           notch, so the pilot stream and its ready route inside it.
Equalizer                  West of the block, facing the estimate pins, which sit a little above the
                           middle of the west edge.
AXI4-Lite, clocks, scan    From the south, west of the bank row. The seven bank macros are flush with
                           the south edge east of x 151.3, and no pin lies under them.
=========================  ===========================================================================

3. Clocks
=========

core_clk runs at 1.000 ns and lite_clk at 2.000 ns. lite_clk must be divided from core_clk at the source
and arrive at its pin in phase with core_clk, its rising edges on every other core_clk rising edge. The
block times the two as one synchronous pair, so any skew between the two pins at the boundary adds to the
block's own. The two pins are 0.48 um apart on the south edge.

Both clocks are built as trees inside the block from their pins. The mean insertion delay to the block's
registers is given in the table below for the three corners, from the final stage's target report (SS and
FF) and the Liberty check's flat timing (TT) of run r16. The port budgets of section 5 count from these means, and the Liberty views carry the same
trees as their min_clock_tree_path and max_clock_tree_path arcs.

==========  ==================  ==================
Corner      core_clk (ps)       lite_clk (ps)
==========  ==================  ==================
SS          406.6               439.7
TT          310.3               327.0
FF          256.6               260.1
==========  ==================  ==================

In run r16 the core_clk registers and the nine macro clock pins spread over 56.7 ps at SS and 31.4 ps at
FF, and over 70.1 ps across both clocks at SS, within the specification's 80 ps
(``scripts/check_targets.py``).

4. Resets
=========

core_rst_n and lite_rst_n are active low and may be asserted at any time. Each is sampled by a two-stage
synchronizer in its own domain, because no ASAP7 scan flop has an asynchronous reset, so each must be held
low for at least two cycles of its own clock. The effect of each reset alone is given in the table below
and, in full, in the interface specification, section 5.

==========================  ============================================================================
Reset                       Effect
==========================  ============================================================================
core_rst_n alone            Every core unit returns to idle and pending output is dropped. The core
                            logic reset starts three core cycles after the synchronized reset and ends
                            seven cycles after it. s_axis_pilot_tready is low while the core is in
                            reset. The AXI4-Lite readies fall within two core cycles and stay low
                            until the core logic reset has ended. An access accepted and not
                            yet answered when the core reset arrives is answered with SLVERR, and a
                            Wiener write so answered may or may not have been performed. A response
                            already presented is kept. Every register except the Wiener table takes its
                            reset value. The Wiener table keeps its contents.
lite_rst_n alone            The AXI4-Lite channels return to idle, and an access in flight gets no
                            response. A write already handed to the core is performed exactly once. The
                            core keeps running.
==========================  ============================================================================

No port accepts a transfer while the logic behind it is in reset. An access presented in the first cycle
after a reset ends is accepted once the readies rise.

5. Port timing
==============

The block is signed off with the external delays of the specification, given in the table below. Each
counts from the mean clock arrival at the block's registers (section 3). Inputs are driven by
BUFx2_ASAP7_75t_L, and every output drives 10 fF except the pilot ready, which drives 4 fF. The last two
columns give the worst port slack of the routed block in its own flat timing (run r16, func mode), from
the Liberty check of section 8.4.

==========================  ========  ==========  ===========  ==============  =============
Interface                   Clock     Input (ps)  Output (ps)  Setup, SS (ps)  Hold, FF (ps)
==========================  ========  ==========  ===========  ==============  =============
Pilot stream and its ready  core_clk  400         400          329.5           13.9
Estimate stream             core_clk              500          266.0           42.9
Equalizer ready             core_clk  550                      194.4           26.7
AXI4-Lite                   lite_clk  900         900          700.6           11.4
Scan, shift mode            both      3,000       3,000
==========================  ========  ==========  ===========  ==============  =============

The estimate stream follows the transfer rule of the interface specification, section 3: the equalizer
must count a beat in every cycle with tvalid high. Every functional input and output is registered at the
port.

6. Power
========

The block has one supply pair, VDD and VSS. The grid has followpin rails on M1 and M2, straps on M5
(0.120 um at 5.40 um), M6 (0.288 um at 5.40 um), M7 (0.544 um at 21.60 um), M8 (1.600 um at 5.40 um
from release 1.2, 21.60 um before) and M9 (1.600 um at 21.60 um), and M5 straps over the macros. The supply pins are the M9 straps themselves: 14 for VDD and
14 for VSS, 1.600 um wide, running north and south from y 2.151. West of the notch they reach y 204.129,
and east of x 183.762 they stop at y 112.448, south of the notch. The top level connects to them from
above.

The figures of run r16's sign-off are given in the table below. They are estimates, because the nine
fakeram macros have typical-only views and their power is only what their Liberty and the specification's
1.2 mW for each 256x64 and 2.0 mW for each 256x128 state.

==========================================  ===============================================
Figure                                      Run r16 (estimate)
==========================================  ===============================================
Power, bench workload, TT                   66.7 mW, of which 37.8 mW in the macros
Static drop on VDD, fed at its M9 pins      1.31% of the supply (9.17 mV at a bank clock buffer)
Static drop on VSS, fed at its M9 pins      1.37% of the supply (9.61 mV at a hold cell by the notch)
==========================================  ===============================================

The specification's limit of 2% of the supply per rail is shared between the levels, because the drops
of the block and of the grid above it add. The modem grid must therefore keep its own drop at the block's
M9 pins within 0.69% on VDD and 0.63% on VSS, the part of the 2% that the estimate of run r16
leaves.

7. Scan
=======

The block has full scan with eight chains, shifted at 100 MHz with scan_en high and both clock pins at
10.000 ns in phase. Chains 0 to 6 hold the core_clk flops and chain 7 the lite_clk flops, so no chain
mixes clock domains. The kit's scan flop has only a QN output, and each QN drives the next scan input, so
a chain inverts once per flop. The first stage of each reset synchronizer is kept out of the chains. The
chain lengths of run r16 are given in the table below.

==========  ==========  ==========
Chains      Clock       Flops
==========  ==========  ==========
0 to 6      core_clk    2,420 each
7           lite_clk    110
==========  ==========  ==========

A shift simulation of the final netlist of run r16 (``scripts/scan_shift_sim.py``) passed through all
eight chains, 17,050 scan flops in 2,484 cycles. In functional mode scan_en must be held low, and the
chain ends are timed against the estimate stream's 500 ps budget.

8. Hand-off views
=================

8.1 Files
---------

``make views RUN=name`` writes the views from the final routed database of a run into
``build/flow/name/views/``, and ``make signoff`` builds them first. ``make check-views RUN=name`` runs the
Liberty check of section 8.4 on them. None is committed. The views are given in the table below.

===================================  =====================================================================
File                                 Contents
===================================  =====================================================================
westerly_chest.gds                   Layout. The fakeram macros are empty cells, because the kit ships no
                                     layout for them.
westerly_chest.lef                   Abstract (section 8.2)
westerly_chest_ss.lib, _tt, _ff      Timing models of the functional mode (section 8.3)
westerly_chest_ss_min.lib, _tt, _ff  The same with the early clock-to-output, for min analysis
westerly_chest.v                     Final netlist, without tap and filler cells
westerly_chest_ss.spef, _tt, _ff     Parasitics of the routed block. ASAP7 has one RC rule set, so the
                                     three files hold the same extraction.
westerly_chest_func.sdc, _shift      The block's constraints of each mode, written by OpenSTA from
                                     ``flow/westerly_chest.sdc``
===================================  =====================================================================

Each view is rebuilt when the content of the final database, its SPEF, ``flow/views.tcl``, the flow
settings or the SDC changes. In the written SDC files each port delay names, as its reference, the
register clock pin nearest the mean arrival at SS, where sign-off chooses it again at every corner.

8.2 Abstract
------------

The stock ``write_abstract_lef -bloat_occupied_layers`` covers the whole bounding box on every occupied
layer, so it obstructs the notch and lays obstructions over the M9 supply pins, and it adds the Pad layer
for the notch's routing blockage alone. The kit's technology LEF has no OVERLAP layer, so the L cannot be
given as an outline. ``flow/views.tcl`` therefore writes the obstructions again: the L alone on every
layer that the stock abstract names up to M9, with each pin and its spacing left open. The top level can
then reach the pilot pins from the notch, the other signal pins from outside their edges, and the supply
straps from above. The SIZE of the macro remains the bounding box, so a top-level placer that takes the
bounding box as blocked will not use the notch unless it is told so.

8.3 Liberty views
-----------------

The timing views are written by ``write_timing_model`` with one corner loaded a session, and their values
are then set from the flat timing of the routed block in that session. On this build the model as
written ignores the SDC's 5% derates, counts the clock port's driving cell into every arc and adds the
SDC's output load to every load of its tables (all seen on run r10). In the views the setup and hold of
each input come from its slacks in the flat timing, with the derates, the specification's driver on the
input and at the clock pin, and both drivers' delays taken out. Each clock-to-output keeps the model's
slope over load and passes through the late (``_ss.lib``) or early (``_ss_min.lib``) arrival measured at
no load. A Liberty arc holds one delay table, so the early view must be read as the corner's min library
(OpenSTA: ``read_liberty -min``). The resets keep the model's setup arc, since sign-off bounds them by
``set_max_delay``, and scan_en has no arc in the functional mode.

The arcs include the block's clock insertion delay. In a top level timed with ideal clocks, OpenSTA took
the block's clock tree path delay out of its clock-to-output arcs, so the top level should time the block
with propagated clocks, as the check below does. Only the functional mode is modelled. The shift mode is
timed flat at sign-off, where run r16 had 967 ps of setup slack at SS.

8.4 Liberty check
-----------------

``make check-views`` stands in for a check of the Liberty views against the layout, which sign-off does
not make. For each corner ``scripts/check_liberty.py`` first times the routed block flat (the final
database, its SPEF and ``flow/westerly_chest.sdc`` in func mode) and records the worst setup and hold
slack of every port. It then times a top that holds only the block, read from the corner's two views,
with the SDC's clocks, uncertainty, derates, drivers and loads, propagated clocks, and the port budgets of
``signoff/westerly_chest.limits.toml`` plus the clock arrival of the reference register that the flat SDC
counts them from. A budgeted port fails when its slack in the top differs from the flat slack by more
than 8 ps, or when it is timed on one side only. The 8 ps covers the wire from each clock pin to the
block's first clock buffer, whose delay the lumped pin capacitance of a Liberty view cannot carry (about
5 ps on core_clk in run r10).

The results on run r16's views (``make check-views``) are given in the table below. The difference is the
slack in the top less the flat slack, over all 389 timed ports with a budget. Each column gives the range
of the largest differences of the budget groups (``Worst diff`` in the check's report).

======  ===========  ===============  ===============  ======
Corner  Port checks  Setup diff (ps)  Hold diff (ps)   Result
======  ===========  ===============  ===============  ======
SS      778          -3.4 to +4.3     -3.4 to +4.9     pass
TT      778          -3.3 to +4.3     -3.5 to +4.4     pass
FF      778          -3.3 to +4.4     -3.8 to +4.2     pass
======  ===========  ===============  ===============  ======

The check was seen to fail on three bad inputs, given in the table below. The view written as before is
the output of ``write_timing_model`` on the SDC without any driving cell, with its values kept. The FF
view with two corners was written as now, but in a session with SS and FF both loaded. In the altered
view the setup of s_axis_pilot_tvalid was lowered by 20 ps by hand.

==============================  =========================================================================
Bad input                       Result
==============================  =========================================================================
SS view written as before       778 of 778 checks fail, optimistic by up to 40.3 ps in setup and 83.0 ps
                                in hold
FF view with two corners        389 of 778 fail, off by up to 331.9 ps in setup and 169.3 ps in hold
SS view with one arc altered    1 of 778 fails, s_axis_pilot_tvalid (flat 317.6 ps, top 334.0 ps)
==============================  =========================================================================

9. Estimates and open items
===========================

Every timing figure on a path through a macro rests on the typical-only fakeram views, and so do the
power and the static drop of section 6. These are estimates. No port arc of the Liberty views passes
through a macro, because every port is registered. The open items of the block, each with its figure, are
listed in the README and in ``signoff/pending``.
