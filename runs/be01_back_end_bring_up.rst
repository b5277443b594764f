.. =============================================================================
.. be01_back_end_bring_up.rst : first runs of the stages from tree to GDS
.. =============================================================================

=============================================
be01 Back end bring-up on the placed database
=============================================

1. Runs
=======

The back-end stages (``flow/cts.tcl`` to ``flow/finish.tcl``) were first run on two placed databases of
the flow's placement stages. The stand-in database (``be-dev``) holds an earlier, smaller RTL of 54,200
logic cells and 1,776 scan flops. It served to bring every stage to GDS. The second (``be-l1``) is the LANES = 1
RTL of 143,000 cells and 14,481 scan flops, and gives the clock tree and the run times at full size. The
stand-in was taken to GDS with timing repair left out, because its setup miss of 370 ps is far beyond
what repair can close and only the scripts were under test. The table below gives the figures.

==============================  ==============  ==============  ==============
Figure                          be-dev tree     be-dev final    be-l1 tree
==============================  ==============  ==============  ==============
Cells with taps                 57,990          57,990          142,970
Setup WNS, SS (ps)              -370            -484            -267
Hold WNS, FF (ps)               -72             -97             -90
Global route overflow                           0
Router markers                                  1
core_clk insertion, SS (ps)     367             365             541
Skew, both clocks, SS (ps)      68              73              76
Skew, both clocks, FF (ps)      70              57              55
SLVT share                                      9.5%
Run time (min)                  3.7             73              18.6
==============================  ==============  ==============  ==============

The be-dev final figures are from extracted parasitics, the tree figures from placement estimates. Run
times are for the tree stage and, in the middle column, for global route (11.6 min), detailed route
(57 min, six threads) and finish (2.1 min) together. The router's last marker and its cause are given in
section 3.

2. Diagnosis
============

**Macro clocks.** With the macros' clock pins hung directly on register leaves, a macro was clocked
100 ps after the registers (``g_bank[6].u_bank/clk`` at 444 ps against a mean of 367 ps). The fakeram clock pin loads 25 fF, and two of them hung on one leaf slowed it. Each macro now
gets a buffer of its own, fed from the parent net of its nearest leaf.

**Tree balance.** lite_clk clocks 72 registers in the stand-in and 110 at full size, so its tree is two
levels shallower than core_clk's. Delay buffers at its root close the gap to within 10 ps. The first round
added one buffer at a time and took nine minutes, because every round times the whole block. The loop now
measures one buffer and adds the rest at once.

**Global route.** With adjustments of 0.50 on M2 falling to 0.20 on M7, the first global route still had
143 overflowing gcells after ten rounds. They lay at the notch corner (x 120 to 132 um, y 60 to 90 um),
where the pilot nets turn west over the east TRS macro and only M6 runs east-west above it. The block as a
whole used 24% of its tracks, so the adjustments were lowered to 0.30 on M2 and 0.15 to 0.05 above, which
left 5 overflowing gcells after ten rounds and none after fourteen.

**Scan enable.** The SDC holds scan_en by case analysis in both modes, and the placement repair left the
net unbuffered with 1,778 loads in the stand-in. The back-end stages free scan_en after reading the SDC,
so that repair_design buffers it and hold repair sees the scan paths.

3. Open
=======

The following items were left open or unchecked.

* Setup repair after the tree did not finish on be-l1. ``repair_timing`` worked on 846 endpoints at
  -272 ps for 20 minutes without a first progress line and was stopped. Placement must come within about
  50 ps of the period before repair at the tree and at global route can close the rest.
* The one router marker is an M5 spacing between the pilot pin net ``net15648`` and the notch's routing
  blockage at (176.30, 80.43) um. The pin lies 0.036 um from the blockage, under the 0.040 um spacing
  of M5, so it needs a wider clearance in the pin placement. The ECO stage was not run on be-dev.
* ``signoff --only placement,routing,antenna,drc,lvs`` on the stand-in's GDS passed placement and
  failed lvs on one short, ``VSS to s_axis_pilot_tdata[75]``, at a pilot pin. Routing and drc had not
  finished when this record was written.
* The scan shift simulation passed on the stand-in's final netlist (8 chains, 1,776 scan flops) and
  failed, as it must, on a copy with one scan input moved (chain 1).
* The stand-in was not timed in shift mode and not run through ``signoff``'s timing checks.
