.. =============================================================================
.. specification.rst : westerly_chest datasheet and design specification
.. =============================================================================

==============================================
westerly_chest dual-Doppler channel estimator
==============================================

1. Design
=========

westerly_chest estimates the PDSCH channel for NR reception on a high-speed train in a single-frequency
network. Two remote radio heads on one carrier give the handset two Doppler clusters of opposite sign.
The block finds both Doppler shifts from the TRS, solves a two-cluster least-squares fit at the DMRS
symbols of each slot, and sends one estimate per tone, symbol and antenna to the equalizer.

One copy covers up to 69 PRBs (828 tones) of a 100 MHz, 30 kHz carrier, four receive antennas and one
DMRS port of configuration type 1 (414 pilot tones a DMRS symbol). The modem carries four copies. The
block is one flat ASAP7 macro at 1.0 GHz with nine SRAM macros and an L-shaped outline. The RTL is
SystemVerilog, and a Python reference model (``model/westerly_chest_model.py``) defines every result bit
for bit.

The estimate for tone k, symbol l and antenna a is

.. code-block:: text

   H(k, l, a) = sum over c of  phasor[c][l] * sum over t of  W[set[c][l]][pos(k)][t] * h_c(w0(k) + t, a)

where h_c is the estimate of cluster c at a pilot tone, phasor[c][l] its rotation to symbol l, and W the
four Wiener taps of the set chosen for cluster c at symbol l.

The main figures are given in the table below.

=====================================  =========================================
Item                                   Value
=====================================  =========================================
Core clock                             1.0 GHz (core_clk)
AXI4-Lite clock                        500 MHz (lite_clk), divided at the source
Pilot stream                           AXI4-Stream, 128 bits, one tone a beat
Estimate stream                        AXI4-Stream, 128 bits, one tone and symbol a beat
Output lanes (LANES)                   1 (parameter, 1 to 4)
Slot output time, 69 PRB               46,368 cycles at LANES = 1
DMRS symbol absorption, 69 PRB         3,312 cycles
SRAM macros                            2 fakeram_256x128, 7 fakeram_256x64
Process                                ASAP7, SS 0.63 V 100 C for setup
=====================================  =========================================

2. Operation
============

2.1 Slot phases
---------------

Pilot beats arrive in symbol order and, within a symbol, in ascending tone order. A slot passes through
the phases in the table below. Cycle counts are at 69 PRBs.

==============  ==================  ==========================================================  ============
Phase           Unit                Work                                                        Cycles
==============  ==================  ==========================================================  ============
TRS symbol      TRS correlator      Store or correlate 207 tones, one antenna a cycle            828
Slot start      Doppler solver      Grid search after a completed burst, pseudoinverse,          at most 4,000
                                    phasor table and Wiener set choice
DMRS symbol     Solve stage         Read and write back 1,656 bank words, alternating            3,312
Output          Output lanes        11,592 beats, one antenna a cycle in each lane               46,368 / LANES
==============  ==================  ==========================================================  ============

A slot-start beat (tuser slot start = 1) takes a snapshot of the configuration registers as they stand
when the beat transfers at the port. The slot uses that snapshot throughout, so a register write takes
effect at the next slot start.

The solver's results and the slot's configuration are kept in two slot buffers. A slot takes a buffer with
its first DMRS beat, so a TRS-only slot takes none. The first DMRS beat of a slot is held in the input
buffer until the solver has written the slot's buffer and the lanes have read their last bank word of the
previous slot, and tready falls once the buffer is full. The solver writes a buffer only after the lanes
have computed the last beat of the slot that held it. Beats are taken in order, so a TRS beat waits behind
the DMRS beats ahead of it.

The output phase of a slot starts when all of its configured DMRS symbols have been absorbed, and no
TABLE_LOCK grant is held. A slot-start beat ends the previous slot. If that slot absorbed at least one but
fewer than its configured DMRS symbols, its output phase starts with the symbols it has. STATUS.short_slot
is set when the short slot's output phase starts. A slot that absorbed no DMRS symbol sends nothing. At 69
PRBs and LANES = 1 a slot needs about 58,000 cycles of the 500,000 in a 0.5 ms slot.

2.2 TRS burst
-------------

A TRS burst is four TRS symbols. A and B lie in one slot, four symbols apart, and C and D lie 14 symbols
later at the same symbol indices in the next slot. A is stored in one 256x128 macro and B in the other.
The burst state is decided at the first beat of each TRS symbol (slot n, symbol l) as the table below
gives. sA and lA are the slot and symbol of A.

==========  ======================================================  ===========================================
State       Accepted as the next symbol when                        Action
==========  ======================================================  ===========================================
EMPTY       always                                                  store as A
HAVE_A      n = sA and l = lA + 4                                   store as B, R4 += conj(A) * B
HAVE_B      n = (sA + 1) mod 20 and l = lA                          R14 += conj(A) * C, R10 += conj(B) * C
HAVE_C      n = (sA + 1) mod 20 and l = lA + 4                      R18 += conj(A) * D, R14 += conj(B) * D,
                                                                    burst complete at the end of D
==========  ======================================================  ===========================================

A symbol that is not accepted restarts the burst. It is stored as A and the four accumulators are cleared.
STATUS.trs_restart is set when the restart discards a burst in HAVE_A, HAVE_B or HAVE_C. A core reset
empties the burst. C and D are never stored. Stored words are never cleared, so a short TRS symbol leaves
older words at its later addresses. The sums run over tones and antennas, one product per tone and antenna
and pair, exact into accumulators of 44 bits per part.

2.3 Doppler grid
----------------

After each completed burst the solver searches a 64-point Doppler grid. The four lag sums are first
brought to 16 bits by a common shift. n is the smallest shift for which every one of the eight parts,
shifted right arithmetically by n, lies in [-32768, 32767], and each part is then rs16(x, n). Grid point g
(0 to 63) has the phase step theta_g = g - 32 per symbol, in units of 2 pi / 512, so the grid spans
-1,750 Hz to +1,695 Hz in steps of 54.7 Hz. Its metric is

.. code-block:: text

   S(g) = sum over tau in {4, 10, 14, 18} of  R_tau.re * cos(theta_g * tau) + R_tau.im * sin(theta_g * tau)

computed exactly. A grid search uses min_spacing and weak_ratio from the snapshot of the slot in which
its burst completed. The peaks are chosen as follows:

* g1 is the smallest g with the largest S.
* A candidate g is a local maximum, S(g) > S(g - 1) and S(g) >= S(g + 1) (the missing neighbour at the
  grid edges is ignored), with \|g - g1\| >= MIN_SPACING.
* g2 is the candidate with the largest S, the smallest g on ties.
* If S(g1) <= 0, g1 becomes 32 (zero Doppler) and the grid has one cluster. Otherwise it has two clusters
  when g2 exists, S(g2) > 0 and 8 S(g2) >= WEAK_RATIO S(g1). With one cluster, g2 holds the best
  candidate, or 32 when there is none.

After a core reset, and until the first burst completes, the grid result is g1 = g2 = 32 with one
cluster. A slot's pseudoinverse uses the grid result of the last burst that completed before the slot's
first DMRS beat.

2.4 Pseudoinverse, phasors and Wiener set choice
------------------------------------------------

For each slot with DMRS the solver forms the least-squares weights of both clusters with the derotation
folded in. N is the slot's DMRS count, l_i its DMRS symbols, theta_c = g_c - 32, and E(f) the table
phasor of section 3.3. The steps are:

1. A two-cluster fit is tried only if the grid has two clusters and N >= 2. Then
   s = sum over i of E((theta_2 - theta_1) l_i) and det = N^2 2^20 - \|s\|^2. The fit keeps two clusters
   if det >= N 2^20, which is the determinant floor.
2. Otherwise s = 0 and det = N^2 2^20 (one cluster at g1).
3. recip = floor(2^44 / det).
4. For i < N, with E1 = E(-theta_1 l_i) and E2 = E(-theta_2 l_i):
   n0 = 1024 N E1 - s E2 and n1 = 1024 N E2 - conj(s) E1, and
   G[0][i] = rs12(n0 recip, 34), G[1][i] = rs12(n1 recip, 34) for two clusters, else 0.
   Weights for i >= N are 0.
5. phasor[c][l] = E(theta_c l) for l = 0 to 13, and phasor[1][l] = 0 with one cluster.
6. For each symbol l the effective weights are w_i = phasor[0][l] G[0][i] + phasor[1][l] G[1][i], exact,
   and w10_i = rnd(w_i, 10). The noise gain is NG = sum over i < N of \|w10_i\|^2 and
   ng = min(65535, NG >> 10), in units of 2^-10. The set of cluster c is the number of its three
   thresholds TH[c][0..2] that ng exceeds.

From a request with no grid search pending, the solver writes the buffer in 421 to 851 cycles (N = 1 to 4).
A grid search that is pending or running is finished first, which brings the worst case to 1,911 cycles,
against the bound of 4,000. A burst that completes while a search runs replaces any burst still waiting,
so the newest burst is always searched next.

2.5 Solve stage
---------------

A DMRS beat carries pilot p of its symbol. Its symbol index selects i, the smallest index with
dmrs_pos[i] = l and i < N. A symbol with no match is discarded (accepted, not stored) and sets
STATUS.dmrs_unmatched. For each antenna a the bank word w = 4p + a is read, both clusters are updated, and
the word is written back:

.. code-block:: text

   new_c = sat16(old_c + rnd(G[c][i] * y, 14))        per part, c = 0 and 1

old is taken as 0 for the first matched symbol of the slot. Reads and write-backs alternate on the single
port, so a beat takes eight cycles. A symbol that matches an index already absorbed is accumulated again
and not flagged. Once the slot has absorbed N distinct symbols its output phase starts. A matching symbol
that arrives after the slot has absorbed N symbols is discarded without a flag.

2.6 Output lanes
----------------

Beats leave in tone-major order. Beat b = 14 k + l carries tone k and symbol l. For antenna a and cluster
c, with m = k >> 1 and P = 6 N_PRB pilots:

.. code-block:: text

   w0    = clamp(m - 1, 0, P - 4)
   pos   = m = 0: k & 1,  1 <= m <= P - 3: 2 + (k & 1),  m = P - 2: 4 + (k & 1),  m = P - 1: 6 + (k & 1)
   t_c   = sum over t = 0..3 of  W[set[c][l]][pos][t] * h_c(w0 + t, a)
   u_c   = phasor[c][l] * rs16(t_c, 8)
   out_a = rs16(u_0 + u_1, 8)

Positions 0, 1 and 4 to 7 are the band-edge positions of a Wiener set, where the window is clamped.
Lane j computes beats j, j + LANES, j + 2 LANES and so on, one antenna a cycle, so every lane sends a beat
every four cycles.

3. Arithmetic
=============

3.1 Formats
-----------

Samples and estimates are complex with signed 16-bit parts. Coefficients, weights and phasors are complex
with signed 12-bit parts in Q1.10 (1024 is 1.0). A data word carries antenna a in bits 32a + 31 to 32a, I
in the lower half. A bank word holds both clusters of one pilot tone and antenna: cluster 0 I in bits 15
to 0, cluster 0 Q in 31 to 16, cluster 1 I in 47 to 32 and cluster 1 Q in 63 to 48.

3.2 Narrowing
-------------

Every narrowing rounds half up and then saturates, on real and imaginary parts separately.
rnd(x, n) = floor((x + 2^(n-1)) / 2^n). rs16(x, n) clamps rnd(x, n) to [-32768, 32767] and rs12(x, n) to
[-2048, 2047]. Products and sums are exact wherever no narrowing is named.

3.3 Phasor table
----------------

Phases are integers modulo 512 in units of 2 pi / 512. The quarter-wave table holds
T[i] = floor(1024 sin(2 pi i / 512) + 0.5) for i = 0 to 128. For a phase f with quadrant q = f >> 7 and
r = f & 127, sin(f) is T[r], T[128 - r], -T[r] or -T[128 - r] for q = 0 to 3, and
cos(f) = sin(f + 128). E(f) = cos(f) + j sin(f). The table is generated by ``model/gen_tables.py``.

4. Sizes and margins
====================

4.1 Accumulators
----------------

A conjugate product of two 16-bit complex samples has parts of at most 2^31 in magnitude. Lag 14 sums the
most products, 207 tones x 4 antennas x 2 pairs = 1,656, so its parts stay below 2^42. Accumulators of 44
bits per part hold every sum without wrapping.

4.2 Stored sums and the determinant floor
-----------------------------------------

Each weight obeys \|G[c][i]\| <= 1 / (N - \|s\|). The floor det >= N keeps \|s\|^2 <= N^2 - N, which
bounds \|G\| by 1.71, 1.82 and 1.87 for N = 2, 3 and 4, below 1.9 with table rounding. One symbol then adds
at most 1.9 x sqrt(2) x 2^15 / 16, which is 0.17 of full scale, to a stored part, and four symbols add at
most 0.67 of full scale. Stored sums at 1/16 of the sample scale therefore never saturate for full-scale
pilots.

4.3 Output FIFO
---------------

The lanes issue a beat only when the FIFO has room for it and for every beat in flight, so the lanes never
stall and the FIFO never overflows. A beat reaches the FIFO 15 + j cycles after its group starts in lane j.
The FIFO has 8 x LANES entries of 133 bits (data, symbol and last). With LANES = 1 the lane fills it at a
quarter of a beat a cycle, and the equalizer drains it on 70% of cycles or more, so the lane never waits
for long.

4.4 Solver cycle bound
----------------------

The solver has one multiply-accumulate pipeline. The grid search evaluates 64 points of four lags in two
passes (one for g1, one for g2) in about 1,060 cycles. The pseudoinverse, phasor table and set choice take
421 to 851 cycles. The bound of 4,000 cycles from the request holds with a grid search in front.

4.5 Cell count and outline
--------------------------

A lane forms the eight complex products of the four Wiener taps of both clusters and the two complex
rotations each cycle. Each complex product (a + jb)(c + jd) is taken as three products k1 = c(a + b),
k2 = a(d - c) and k3 = b(c + d), so that ac - bd = k1 - k3 and ad + bc = k1 + k2, which are exact in
integers. The sums a + b, d - c and c + d are formed ahead of the operand registers. Each product is a
radix-4 Booth multiplier on the 13-bit weight whose partial products are reduced to a sum and a carry
word, and both words are registered. The term stage adds the four words of two products. Every term fits
29 bits, so the products and sums may wrap there and each narrowing sees the exact value. A lane thus
forms 30 products a cycle in place of 40 real 12x16 products, in the same pipeline stages, so the latency
at the ports is unchanged. LANES = 1 is the chosen value. It is the lowest value of the parameter, and its
output rate of a quarter beat a cycle keeps a 69-PRB slot well inside the 0.5 ms slot time (section 2.1).

The cell count is derived from run r19, the flow's synthesis (``make synth``) of the RTL of release 1.1 at
LANES = 1. Synthesis maps the lane as a module of its own and then flattens the netlist (section 9).
Registers, clock gates and macros keep their unit's name in the flat netlist, and each cell with a
numbered name is counted with the nearest named cell in its fan-out (``scripts/unit_positions.py``). The
counts by unit are given in the table below, with those of run r11 (release 1.0).

==============================================  ==========  ==========  ==========  ==========
Unit                                            Cells       Flip-flops  Cells, r11  Flops, r11
==============================================  ==========  ==========  ==========  ==========
Lane products                                   31,139      1,620       50,503      1,600
Lane operand registers, terms and narrowing     20,182      1,743       18,799      1,993
Tap window and position taps                    9,251       1,411       8,612       1,411
Output FIFO and port registers                  3,820       1,220       3,829       1,220
Beat sequencer                                  502         95          479         94
TRS correlator                                  21,448      2,073       20,740      2,073
Register block and AXI4-Lite port               10,382      3,497       10,379      3,497
Doppler solver                                  9,996       1,623       10,004      1,623
Solve stage and bank control                    8,903       893         8,843       893
Slot buffers and slot control                   4,527       2,048       2,947       2,048
Pilot input                                     1,264       589         1,275       589
Resets and tied outputs                         32          11          31          11
Synthesised block                               121,446     16,823      136,441     17,052
==============================================  ==========  ==========  ==========  ==========

A product takes 1,038 cells, against 1,263 for one 12x16 product of release 1.0, and one lane comes to
51,321 cells against 69,302. The floorplan stage reports 15,740 um2 of standard cells against 17,517 um2,
10.1% less. The operand registers no longer need copies, since each feeds one multiplier, so the lane's
operand bits fall from 1,120 to 870. The buffers that ABC puts on the lane's module ports are counted with
the units that drive them, which is why the tap window and the slot buffers grow. The choice of form is
recorded in runs r17 and r18 (``runs/r17_product_study.rst``, ``runs/r18_carry_save_lane.rst``).

The back end adds cells to the synthesised netlist. Run r10 counted them on its final database by the
names that each tool gives to the cells it inserts, as the table below gives.

==============================================  ==========
Step                                            Cells
==============================================  ==========
Synthesised block, r10                          134,926
Synthesis buffers removed in placement          -7,465
Buffers of timing-driven placement              +9,956
Port buffers                                    +391
Repair buffers and clones after placement       +2,705
Clock tree buffers                              +1,852
Endpoint hold delay cells                       +11,339
Placed block after routing, r10                 153,704
==============================================  ==========

Scan replacement maps each flip-flop to a scan flip-flop, so it adds area but no cells. Tap and end cells
(5,891 in r10) and fill are not counted. The hold cells vary most between runs: the tree stage inserted
184 of them on the tree of run r07 and 10,239 in r10.

The plan of release 1.0 was therefore 135,000 synthesised and 154,000 placed cells at LANES = 1. Release
1.1 plans 121,400 synthesised cells, the r19 synthesis, and 140,200 placed, with the 18,778 cells that the
back end added in r10. The final database may hold at most 5% more placed cells than the plan (147,210),
which ``scripts/check_targets.py`` checks.

The outline is sized once for each release, from the synthesis of its frozen RTL at the starting
utilisation of 53% (``scripts/size_outline.py`` on the floorplan stage's report), and is then fixed. The
area to place counts the flip-flops as scan flip-flops and five BUFx2 hold buffers on each of the 794
macro inputs. The core box has the L's area over 0.82, since the notch at the north-east corner takes 40%
of the width and 45% of the height. Its sides are in the ratio 3:2, rounded up to the site and row grid,
and the notch is rounded down to it. The figures of release 1.1, from the r19 synthesis, are given in the
table below beside those of release 1.0, from the r10 synthesis.

==============================================  ======================================  ======================================
Item                                            Release 1.1 (r19)                       Release 1.0 (r10)
==============================================  ======================================  ======================================
Standard cells                                  15,740 um2                              17,303 um2
Growth to scan flip-flops                       1,226 um2                               1,224 um2
Macro-input hold buffers                        289 um2                                 289 um2
Macros                                          7,725 um2                               7,725 um2
Area to place                                   24,980 um2                              26,541 um2
L core at 53%                                   47,132 um2                              50,078 um2
Core box                                        293.652 um x 196.020 um (57,562 um2)    302.670 um x 201.960 um (61,127 um2)
Notch                                           117.450 um x 88.020 um                  121.068 um x 90.720 um
L core as built                                 47,201 um2                              50,144 um2
Core margin                                     2.16 um                                 2.16 um
Die                                             297.972 um x 200.340 um (59,696 um2)    306.990 um x 206.280 um (63,326 um2)
==============================================  ======================================  ======================================

The die area must stay at or below 63,400 um2. The floorplan stage takes the core box as fixed and reports
the start utilisation of each netlist against 53%. A later RTL change within a release, made for a reason
from a report (section 9), must fit inside its outline. The r19 netlist fills the L to 52.9% at the start.

5. Clocks, resets and modes
===========================

core_clk runs at 1.000 ns. lite_clk runs at 2.000 ns and is divided from core_clk at the source, so its
rising edges coincide with every other core_clk rising edge. The two are timed together as synchronous
clocks. The lite_clk domain holds only the AXI4-Lite channel registers. Every configuration register and
table is a core_clk register, and requests cross by a toggle handshake that needs no synchronizer.

Each domain has an active-low reset, asserted asynchronously at the pin and synchronized in its own domain
by a two-flop synchronizer. Registers are reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. The core logic reset starts three core cycles after the synchronized core reset and
ends seven cycles after it, so a synchronized reset of one cycle still gives five cycles of logic reset.
The AXI4-Lite side is held in a window that runs from the synchronized core reset to the cycle before the
last cycle of the core logic reset. In that window it answers every outstanding access with SLVERR,
issues no request and keeps its readies low, so no access is accepted while the core logic is in reset.
The request and acknowledge toggles stay matched across either reset: the core copies the request toggle
into its acknowledge toggle during its logic reset, and a lite reset clears both. The lite logic reset
follows the synchronized lite reset by one lite cycle, and the synchronized reset already holds the
readies low. A ready rises only for valids seen at two lite edges in a row, so an access presented after
lite_rst_n is sampled low is accepted after the lite reset and answered. The core reset pin must be held
low for at least two core cycles.

The block has two modes. In func scan_en is 0. In shift scan_en is 1, both clock ports run at 10.000 ns in
phase, and eight scan chains are shifted. Full scan covers every flop except the first stage of each reset
synchronizer. A chain never mixes clock domains, so the lite_clk flops have a chain of their own. Clock
gates are the kit's ICG cells behind a wrapper, with the test enable driven by scan_en. The functional
enable of every gate in front of resettable registers is ORed with its domain's logic reset.

6. Memories
===========

The nine macros are kit fakerams with typical-only views (218 ps clock to output, 50 ps setup and hold).
Every timing figure on a macro path is an estimate, and sign-off derates the macros by 10%. Read data is
valid in the cycle after the access and is registered then. Their use is given in the table below.

=================  =====  =======================================================  ======================
Macro              Count  Use                                                      Words used at 69 PRB
=================  =====  =======================================================  ======================
fakeram_256x128    2      One TRS symbol each, a word per tone with four antennas  207
fakeram_256x64     7      Cluster estimates, a word per pilot tone and antenna     1,656 of 1,792
=================  =====  =======================================================  ======================

Bank word w = 4p + a lies in bank w >> 8 at address w & 255. Sign-off takes 1.2 mW for each 256x64 and
2.0 mW for each 256x128 in the IR drop analysis.

7. Timing budget
================

Setup is met at SS, 0.63 V, 100 C with 5% OCV and 30 ps uncertainty, and hold at SS and FF with 8 ps. A
16x12 product and its sum take one stage each, and every macro access, port and the broadcast of phasors
and taps have a register at each end. The port budgets are given in the table below.

=================================  ==========  ============================
Interface                          Clock       External delay (in, out)
=================================  ==========  ============================
Pilot stream and its ready         core_clk    400 ps, 400 ps
Estimate stream                    core_clk    500 ps out
Equalizer ready                    core_clk    550 ps in
AXI4-Lite                          lite_clk    900 ps, 900 ps
Scan (shift mode)                  both        3.0 ns, 3.0 ns
=================================  ==========  ============================

SLVT cells are kept to at most 32% of cells. LVT is the primary flavour.

8. Floorplan
============

The floorplan follows the data flow. Pilots enter on the notch's north-facing edge, estimates leave on the
west edge, and the AXI4-Lite, clock, reset and scan pins sit on the south edge west of the bank row. The
macros are placed by ``flow/macros.tcl`` at the positions given in the table below (release 1.1, run r19,
die coordinates).

=====================  ==================================  =================================================
Macros                 Position (um)                       Placement
=====================  ==================================  =================================================
Bank row               x 142.3 to 295.8, y 2.2 to 44.2     Seven 256x64 macros flush with the south edge, in
                                                           back-to-back pairs (R0, MY), pins toward the
                                                           10 um channels between the pairs
TRS pair               x 134.9 to 178.4, y 114.1 to 198.1  Two 256x128 macros against the notch's west edge
=====================  ==================================  =================================================

The standard cells carry no regions. The first plan gave each unit a region (the solver and solve stage
in the south-east leg, the lanes in the west leg up to x 95), but that west-leg region would have been
99% full, and the placer's own positions keep every broadcast and ready path above 300 ps of slack at
placement (review finding DR-8, run r14). The placed units are shown in ``doc/unit_positions.png``.

The notch has no rows, no signal or supply wiring and no pins, and the hand-off LEF leaves it free.
Signals route on M1 to M7. The grid has M1 rails, M5 and M6 straps, and M8 and M9 straps, with the block's
supply pins on M9. A stage on the routed block adds three M8 straps between each pair of the grid's own,
at a quarter of their pitch, which shortens the M7 runs that feed the rows above the estimate banks, where
the macro clock buffers gather.

9. Change control
=================

Release 1.0 froze the RTL at commit 18274b1 ("Give each correlator product term its own copy of the sample"),
the RTL of the first whole pass through the back end (run r10). A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, and its commit message names that reason.

One such change has been made. After routing in run r10, setup at SS missed 1.0 ns by 24.2 ps on 12
endpoints, all registered partial products of the correlator (``partial``, a 16x8 product in one
cycle). Each product is now formed as four 16x4 nibble products, and the pair stage adds the nibble
products of each byte along with the byte terms it already added. The multiply is thereby split over two
existing stages, so no stage is added, and the latency at the ports and every output of the reference
model are unchanged (the twelve bench runs give the same cycle counts as before).

Release 1.1 lifted the freeze for area recovery and set it again at commit 9d293a2 ("RTL: the lane keeps
its own hierarchy through synthesis"), before the back end of run r19. The lane forms each complex product
from three Booth products kept in carry-save form (section 4.5, commit af3e7c6), drops the copies of its
operand registers, and carries ``keep_hierarchy``, so that synthesis maps it apart from the rest of the
block before the flow flattens the netlist (run r18). Only ``rtl/wc_lane.sv`` changed. Every output of the
reference model and the latency at the ports are unchanged, and the twelve bench runs give the same cycle
counts as release 1.0.

Release 1.2 lifted the freeze to repair six defects found at the ports of release 1.1 (design review,
section 3) and set it again at commit b80a511, before the back end of run r21. The input buffer keeps the
configuration of each slot-start beat, the correlator and solver carry SOLVER from the slot snapshot, the
slot control discards every symbol of a complete slot, and the AXI4-Lite side and the register block
handle both resets as section 5 states. The synthesis grew by 405 cells (121,851) and 86 um2 of cells at
the floorplan stage (15,826 um2), so release 1.2 keeps the outline of release 1.1. An AXI4-Lite access
takes one lite cycle more, and the workload run takes 175,205 cycles against 174,941, at the same
throughput.
