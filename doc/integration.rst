.. =============================================================================
.. integration.rst : notes for chip integration
.. =============================================================================

===================================
westerly_chest integration notes
===================================

1. Hand-off views
=================

The block is delivered as the views in the table below. Each is built from the repository by ``make``, and
none is committed. The state of each build is given in the README.

=====================  ==============================================  ===================
View                   File (under build/flow/main/)                    Target
=====================  ==============================================  ===================
Layout                 6_final.gds                                      ``make gds``
Abstract               views/westerly_chest.lef                         ``make views``
Timing, SS/TT/FF       views/westerly_chest_{ss,tt,ff}.lib              ``make views``
Netlist                6_final.v                                        ``make finish``
Parasitics             6_final.spef                                     ``make finish``
Constraints            flow/westerly_chest.sdc                          committed
=====================  ==============================================  ===================

Each Liberty view is written in a session with only its own corner loaded, and from constraints without a
driving cell on the clock ports, so that a fast view never carries the slow clock-to-output.

2. Outline and pins
===================

The block is an L. Its bounding box is 297.8 um by 200.1 um, and the north-east corner of 117.4 um by
88.0 um is left to the demapper's pilot buffer. The notch has no rows, wiring, obstructions or pins in the
abstract. Pins sit on the edges given in the table below.

=========================  ======================================  =========
Interface                  Edge                                    Layer
=========================  ======================================  =========
Pilot stream               North-facing edge of the notch          M5
Estimate stream and ready  West edge                               M4
AXI4-Lite, clocks, resets  South edge, west of the bank row        M5
Scan                       South edge, west of the bank row        M5
VDD, VSS                   M9 straps over the whole L              M9
=========================  ======================================  =========

3. Clocks and resets
====================

core_clk and lite_clk must come from one source. lite_clk is core_clk divided by two, with its rising
edges on every other rising edge of core_clk. Both are timed as one synchronous pair, so any skew between
the two ports at the block boundary adds to the block's own. Both resets are asynchronous, active low and
synchronized inside the block. core_rst_n must be held low for at least two core_clk cycles, and
lite_rst_n for at least two lite_clk cycles.

4. Power
========

The block has one supply pair, VDD and VSS, with its pins on M9. The static drop limit of 2% of the supply
per rail is shared between levels, because the drops of the block and of the grid above it add. The block
is analysed fed at its own M9 pins, and the modem grid must keep its own drop at the block's pins within
what is left of the 2%. Sign-off of the block takes 1.2 mW for each 256x64 macro and 2.0 mW for each
256x128 macro.

5. Port timing
==============

The external delays that the block is signed off with are given in the table below, from the mean clock
arrival at the port registers. The driving cell is BUFx2_ASAP7_75t_L, and the load is 4 fF on the pilot
ready and 10 fF on every other output.

=================================  ==========  ===============  ===============
Interface                          Clock       Input (ps)       Output (ps)
=================================  ==========  ===============  ===============
Pilot stream and its ready         core_clk    400              400
Estimate stream                    core_clk                     500
Equalizer ready                    core_clk    550
AXI4-Lite                          lite_clk    900              900
Scan, shift mode                   both        3,000            3,000
=================================  ==========  ===============  ===============

The estimate stream follows the transfer rule of the interface specification, section 3. The equalizer
must count a beat in every cycle with tvalid high.
