.. =============================================================================
.. r17_product_study.rst : lane product forms, alone and in the block
.. =============================================================================

=============================================
r17 Lane product forms, alone and in the block
=============================================

Release 1.0 spends 40% of its cell area on the lane's forty 12x16 products. This run synthesised one
complex tap product in several forms, alone and then inside the block, to choose the form of release 1.1
by cell area at met timing.

1. Forms
========

Each form takes a sample a + jb (16-bit parts) and a weight c + jd (12-bit parts), registers them, forms
the products in one stage and the terms ac - bd and ad + bc in the next, as the lane does. The sources are
``flow/study/products.sv``. ``flow/study/products_tb.sv`` compares every form with the exact product over
20,000 random operands, every seventh the corner -32768 x -2048 on all four parts, in Verilator:

.. code-block:: text

   STUDY FORMS PASS, 0 mismatches

The forms are the following.

- ``split4``: release 1.0, four 12x16 products, each as two registered 12x8 halves.
- ``whole4``: the four products whole in one stage.
- ``split3`` and ``whole3``: three products k1 = c(a + b), k2 = a(d - c) and k3 = b(c + d), with
  ac - bd = k1 - k3 and ad + bc = k1 + k2. The sums a + b, d - c and c + d are formed ahead of the operand
  registers. The products are 12x17 and 13x16 bits, every term fits 29 bits, and the products may wrap
  there, so each narrowing after them sees the same value as before.
- ``whole3_swap``: ``whole3`` with the weight as the second operand of each product.
- ``whole3_recoded``: ``whole3`` with each weight recoded to radix-4 Booth digits ahead of its register,
  and the seven rows summed as written.
- ``whole3_csa``: ``whole3`` with the Booth partial products written out and reduced by an explicit
  tree of carry-save adders, then one carry-propagate add.
- ``whole3_cs``: as ``whole3_csa``, but the product stage registers the sum and carry words, and the term
  stage adds all four words of its two products.

Each form was synthesised by ORFS with the block's settings (``flow/config.mk``: LVT and SLVT, the SS
Liberty, no adder map, ``-noabc`` ahead of the flow's own ABC script) and three variants:
``-booth`` (Yosys maps each product to a radix-4 Booth multiplier), the kit's full and half adders by the
stock adder map (``cells_adders_L.v``), and both. ``-arith_tree`` was also tried. ``flow/study/run.sh``
runs them side by side, and ``flow/study/timing.tcl`` times each netlist at SS with the block's 30 ps
setup uncertainty and 5% derate, ideal clock and no wires.

2. One complex product alone
============================

The script prints one line for each netlist. Area is the cells' Liberty area, flip-flops included.

.. code-block:: text

   STUDY split4 cells 6327 flops 274 area 760.23 setup_ws 298.0
   STUDY split4_booth cells 5945 flops 274 area 717.88 setup_ws 347.5
   STUDY split4_fa cells 5124 flops 274 area 538.86 setup_ws 158.7
   STUDY split4_booth_fa cells 5353 flops 274 area 602.04 setup_ws -28.7
   STUDY whole4 cells 5254 flops 226 area 658.24 setup_ws 148.8
   STUDY whole4_booth cells 5780 flops 226 area 694.04 setup_ws 254.4
   STUDY whole4_booth_fa cells 4930 flops 226 area 550.28 setup_ws -64.7
   STUDY split3 cells 5744 flops 271 area 689.68 setup_ws 218.8
   STUDY split3_booth cells 5140 flops 271 area 622.13 setup_ws 228.5
   STUDY split3_fa cells 4380 flops 271 area 474.00 setup_ws 55.7
   STUDY split3_booth_fa cells 4849 flops 271 area 538.18 setup_ws 27.5
   STUDY whole3 cells 4758 flops 232 area 598.54 setup_ws 189.1
   STUDY whole3_booth cells 4627 flops 232 area 562.89 setup_ws 201.9
   STUDY whole3_swap_booth cells 4543 flops 232 area 558.17 setup_ws 237.6
   STUDY whole3_booth_fa cells 4200 flops 231 area 464.50 setup_ws -97.7
   STUDY whole3_booth_tree cells 4627 flops 232 area 562.89 setup_ws 201.9
   STUDY whole3_recoded cells 4344 flops 252 area 544.02 setup_ws 83.8
   STUDY whole3_csa cells 4533 flops 232 area 552.82 setup_ws 159.1
   STUDY whole3_cs cells 4690 flops 307 area 578.74 setup_ws 302.1

The table below gives the main forms against release 1.0's.

=====================  =========  ==========  ==========  ===========
Form                   Cells      Area um2    Change      Slack ps
=====================  =========  ==========  ==========  ===========
split4 (release 1.0)   6,327      760.2                   298.0
split4, Booth          5,945      717.9       -5.6%       347.5
split4, adder cells    5,124      538.9       -29.1%      158.7
split3, Booth          5,140      622.1       -18.2%      228.5
whole3, Booth          4,627      562.9       -26.0%      201.9
whole3_swap, Booth     4,543      558.2       -26.6%      237.6
whole3, Booth, adders  4,200      464.5       -38.9%      -97.7
whole3_recoded         4,344      544.0       -28.4%      83.8
whole3_csa             4,533      552.8       -27.3%      159.1
whole3_cs              4,690      578.7       -23.9%      302.1
=====================  =========  ==========  ==========  ===========

The three-product form saves a quarter of the multipliers and needs no pipeline split, since a 12x17
Booth product fits the cycle whole. With the weight as the second operand the product is 36 ps faster and
slightly smaller. That fits the Booth mapping recoding its second operand, where the 12- or 13-bit weight
gives seven rows against nine for the 17-bit sample. The kit's full adders save the most area but are slow. Every
form with them loses 140 to 300 ps, and the chosen form misses the cycle by 98 ps. Digits recoded ahead
of the register save the encoder but leave the rows to a plain sum, which maps to a slower tree than the
Booth mapping's own. ``-arith_tree`` changed nothing. Keeping the product in carry-save form moves the
carry-propagate add into the term stage, which had room: the product stage of ``whole3_cs`` arrives at
556 ps (405.6 ps of slack) and its term stage sets the worst slack of 302.1 ps, as much as release 1.0's
form, for 75 more flip-flops and 24% less area than that form.

3. In the block
===============

The lane was rewritten in the three-product form (``rtl/wc_lane.sv``) and the block synthesised by
``make synth`` in separate runs. Each netlist was timed by unit at SS, ideal clock and no wires, with the
block's constraints, and counted by unit with ``scripts/unit_positions.py``. The ORFS statistics, with
the nine macros (7,725 um2) in the area:

.. code-block:: text

   r16     136450 2.51E+04 cells   Chip area for module '\westerly_chest': 25084.557560
   s0      (release 1.0 RTL again)  Chip area for module '\westerly_chest': 25084.557560
   s1      118428 2.27E+04 cells   Chip area for module '\westerly_chest': 22746.975320
   s2      120843 2.33E+04 cells   Chip area for module '\westerly_chest': 23344.332500
   s4      133712 2.45E+04 cells   Chip area for module '\westerly_chest': 24467.954780
   s6      119613 2.31E+04 cells   Chip area for module '\westerly_chest': 23130.473060

The runs are release 1.0's RTL (r16, and s0 synthesised again in this study), ``whole3_swap`` with Booth
mapping (s1) and without (s2), ``split3`` with Booth mapping (s4), and ``whole3_cs`` (s6), whose
products need no Booth mapping. The table below gives cell area without the macros, the lane's share and
the worst slack of the lane and of the block.

==========================  =========  ============  ==========  ==========  ==========
Run                         Cells      Cells um2     Lane um2    Lane ps     Worst ps
==========================  =========  ============  ==========  ==========  ==========
r16 and s0, release 1.0     136,441    17,360        8,310       130.5       130.5
s1, whole3_swap, Booth      118,419    15,022        5,891       -13.0       -13.0
s2, whole3_swap, no Booth   120,843    15,620        6,649       -12.5       -13.6
s4, split3, Booth           133,712    16,743        7,672       38.9        38.9
s6, whole3_cs               119,604    15,405        6,407       -25.2       -25.2
==========================  =========  ============  ==========  ==========  ==========

The floorplan stage reports 15,179 um2 of cells for s1 and 15,563 um2 for s6, 13.3% and 11.2% below
release 1.0's 17,517 um2. The saving lies in the lane. The other units move by less than 170 um2 each.

Slack at synthesis follows the RTL of the lane in every unit. s0 repeats r16 to the digit (130.5 ps in
the lane, 151.1 in the correlator, 159.3 in the solver), while with any of the new lanes every unit
falls: in s6 the correlator has 5.9 ps, the solver 16.2 and the solve stage 22.5. The flow's ABC script
maps for delay and then recovers area on every path up to the longest one it finds, so a deeper lane
lowers the whole block. A delay target (``ABC_CLOCK_PERIOD_IN_PS`` of 850 against 1000) gave the same
netlist, since the script does not read it. The worst path of s1 is the whole 12x17 product, that of s6
the term stage, which now adds four full words.

Run s1 was taken through detailed placement at 12 threads (``make place``) in an outline sized from its own
synthesis at 53% (core box 290.034 x 193.590 um). Setup ended at -59.7 ps (TNS -975 ps), against +6.1 ps for
release 1.0. The 40 worst endpoints are lane products and terms and correlator pair sums, and the worst path
is 33 cells deep from a weight register through two fan-out buffers (71 ps) into the product:

.. code-block:: text

   Startpoint: u_output_lanes.g_lane[0].u_lane.tap_sum_re_im[1][43]$_DFF_P_
   Endpoint: u_output_lanes.g_lane[0].u_lane.tap_product[1][287]$_DFF_P_
   UNIT u_output_lanes -59.7 u_output_lanes.g_lane[0].u_lane.tap_product[1][287]$_DFF_P_/D
   UNIT u_trs_correlator -29.7 u_trs_correlator.pair_low_im[0][49]$_DFF_P_/D
   UNIT u_doppler_solver -11.7 u_doppler_solver.acc_high[22]$_DFF_P_/D
   UNIT u_solve_stage -6.2 u_solve_stage.partial_low[2][18]$_DFF_P_/D

That is outside the 50 ps that a placement may miss by, so s1 did not go on to the back end. s6 keeps the
product stage short and leaves the term stage and the other units as the deepest paths.

4. Operand copies
=================

Release 1.0 gave each operand register of the lane two copies, each feeding half of the products, so
that no register drove all of them. In the three-product form each operand register feeds exactly one
multiplier, so the copies have nothing to halve and are gone: the pilot, tap, estimate and phasor
registers of the lane fall from 1,120 to 870 bits.

The correlator's sample registers are merged by synthesis into one set, so that one bit drives about 80
multiplier inputs. A trial gave each of the correlator's eight product terms its own copy of the sample
and of the stored word, each in a process of its own with ``keep`` (the lane's pattern). Synthesis still
merged them: the netlist held 96 operand flip-flops, as before. The change was not taken.

5. Choice
=========

Release 1.1 takes the carry-save form (s6, ``whole3_cs``): three Booth products a complex product,
registered as sum and carry words, no adder cells, no Booth mapping by the flow (``SYNTH_ARGS`` stays
``-noabc``), and no operand copies. It has 11.2% less cell area at the floorplan than release 1.0, but
its slack at synthesis is 155 ps below release 1.0's in every unit. Run r18 took it through global route
at -79.6 ps and found the cause: with the lane mapped by ABC as a module of its own, every unit keeps
release 1.0's margin at 10.1% less cell area (``runs/r18_carry_save_lane.rst``). Run r19 is that form.

Not done: a partial adder map that keeps the fast gates on the critical columns, since the map is applied
to the whole block; power of the forms alone.
