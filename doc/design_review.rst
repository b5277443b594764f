.. =============================================================================
.. design_review.rst : review findings and the tests that cover them
.. =============================================================================

=============================
westerly_chest design review
=============================

1. Findings
===========

The plan was reviewed before design work by reading it against the requirements and working concrete
cases through it. Each finding below was shown with a failing case. The table gives the case, its
severity, the fix now in the specification and the testbench run or flow run that covers it. Runs are
named as in the testbench (``+case=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Ready 1, 0, 1, 1 at the pin. A beat shown with tvalid high while the registered ready was 0 is
       held and shown again, so a sink with a skid slot takes it twice.
     - Serious
     - Every cycle with tvalid high is one transfer. The tvalid flop captures the ready pin AND beat
       available, and the data flops advance only after a cycle with tvalid high.
     - ``handshake``, ``workload``, bench assertion on tvalid
   * - DR-2
     - The first DMRS beat of a slot is accepted while the solver is still computing the slot's weights,
       so the symbol is absorbed with stale weights.
     - Serious
     - The first DMRS beat of a slot is held until the solver has written the slot's buffer. The solver
       is bounded to 4,000 cycles.
     - ``dmrs_first``
   * - DR-3
     - With one DMRS symbol, equal peaks or clusters near +-1.5 kHz with DMRS at symbols 2 and 11, the
       Gram matrix is singular or nearly so. Weights reach 4.35 and stored sums saturate.
     - Serious
     - Two separated local maxima, a weak-peak test, a determinant floor of N and a one-cluster fallback.
       The floor bounds every weight below 1.9, so stored sums at 1/16 scale never saturate.
     - ``singular``, ``prb69_dmrs1``
   * - DR-4
     - A core reset between TRS symbols B and C, or a lost TRS symbol, makes the correlator sum lags of
       266 and 262 symbols as 14 and 10, at every later burst.
     - Serious
     - The slot number travels in tuser. C and D are accepted only from the slot after A and B at the
       same symbol indices, otherwise the burst restarts. A core reset restarts the burst.
     - ``trs_burst``, ``resets``
   * - DR-5
     - N_PRB written from 69 to 24 during output passes the last tone and the stream stalls. A Wiener set
       rewritten during output changes the taps part-way through a slot.
     - Serious
     - Each slot works from a snapshot taken at its slot-start beat. Wiener writes are held while an
       output phase runs.
     - ``config_mid``
   * - DR-6
     - With ready low for long, or a TRS-only slot between DMRS slots, the solver overwrites the buffer
       that the lanes still read.
     - Serious
     - A buffer is taken at the slot's first DMRS beat and written only after the lanes have computed the
       last beat of the slot that held it.
     - ``buffers``
   * - DR-7
     - Forty 12x16 products a lane cycle do not fit the first cell estimate of 12,000 cells a lane.
     - Serious
     - The lane estimate was raised to 15,000 cells, which the runs did not bear out. A product maps to
       about 1,260 cells, and one lane came to 69,926 cells in r10 and 69,302 in r11. LANES is 1, the
       lowest value, and the plan is corrected to the measured size of 135,000 synthesised and 154,000
       placed cells, with the outline fixed from r10's synthesis at 53%.
     - Runs r01, r10 and r11 (record r13), and the placed-cell item of ``check_targets.py`` in
       ``make signoff``
   * - DR-8
     - The west strip held the FIFO, tap windows, tables and both lanes at about 92% density while the
       south-east leg was 22% full.
     - Serious
     - The plan moved the solver to the south-east leg and gave the lanes the west leg up to x = 95 um.
       With LANES = 1 that region would have to hold 10,423 um2 of cells (r10) in 10,545 um2, so no
       region is set. The placer lays the lane along its data flow, the tap products by the bank row and
       the rotation products by the output FIFO, and the solver between the correlator and the slot
       buffers. On the extracted r10 block at SS every broadcast path has at least 171 ps of setup slack,
       and the registered ready reaches the output stage with at least 177 ps. Closed.
     - Runs r02, r03, r10 and r11 (record r14: unit-position picture, broadcast paths at SS)
   * - DR-9
     - Scan flops and about 4,000 macro-input hold buffers were left out of the core size.
     - Minor
     - The outline was sized from r10's synthesis with both counted (1,224 um2 of scan growth and
       3,970 hold buffers, five on each of 794 macro inputs) and is fixed.
     - ``check_floorplan.py`` utilisation item in ``make ci``
   * - DR-10
     - The 134-bit 16:1 read mux of the output FIFO was left out of the output stage estimate.
     - Minor
     - Output stage budgeted at 3,100 cells. The FIFO and port registers synthesise to 3,829 cells
       (r11).
     - Runs r01 and r11 (record r13)
   * - DR-11
     - A slot that lost a DMRS symbol never starts its output.
     - Minor
     - A slot-start beat ends the previous slot, which is flagged in STATUS and sent with the symbols it
       has.
     - ``malformed``

2. Second review cases
======================

A second reading of the plan produced the cases below. Each held against the plan and was fixed in the
specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Ready falls in cycle 5 and the registered ready shows it in cycle 6. The output registers load in
       both cycles, so one beat is lost and the frozen tvalid repeats another.
     - Serious
     - The ready pin feeds the tvalid flop directly, ANDed with beat available. The data flops advance
       only after a cycle with tvalid high.
     - ``handshake``, ``workload``, bench assertion on tvalid
   * - C2
     - A core reset during DMRS symbol 7 leaves a held DMRS beat ahead of the next slot-start beat, so
       the stream deadlocks.
     - Serious
     - After a core reset every pilot beat is accepted and discarded until the first slot-start beat.
     - ``resets``, ``dmrs_first``
   * - C3
     - A core reset alone while an AXI4-Lite access is handed across leaves it without a response, and an
       access can be accepted just before the core enters reset.
     - Serious
     - The lite side is held in a window from the synchronised core reset to the end of the core logic
       reset, drops its readies and completes every outstanding access with SLVERR.
     - ``resets``
   * - C4
     - Software replacing a Wiener set with 32 writes can be cut off by an output phase, which then uses a
       half-updated set.
     - Serious
     - TABLE_LOCK register. Its grant rises only between output phases, and no output phase starts while
       it is held.
     - ``config_mid``, ``registers``
   * - C5
     - A clock gate enabled by ready alone gives no edge during reset, so the synchronous reset never
       reaches the output registers and a stale beat appears after reset.
     - Serious
     - The functional enable of every clock gate in front of resettable registers is ORed with its
       domain's logic reset. The tvalid flop is not gated.
     - ``resets``, four-state reset check
   * - C6
     - With TRS symbols 4 and 8 in slots 0 and 1 and a reset between the first two, B is taken from the
       wrong slot and no burst ever completes.
     - Serious
     - B is accepted only from the same slot as A, four symbols later. Otherwise the burst restarts.
     - ``trs_burst``

3. Port defects of release 1.1
==============================

The cases below were found at the ports of release 1.1 and repaired in release 1.2. Each case runs in the
bench run named after it in parentheses, which goes on to the case after its own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A configuration write that lands after a slot-start beat has transferred, while the beat still
       waits in the input buffer, reaches that slot: the slot is framed with the new N_PRB.
     - Serious
     - Each buffer entry that holds a slot-start beat keeps the configuration of the cycle in which the
       beat transferred, and the slot snapshot is taken from it.
     - ``config_snapshot`` (``config_mid``)
   * - P2
     - A write caught by a core reset after an odd number of accesses is performed on the word of the
       access before it.
     - Serious
     - A core reset leaves the request toggle alone, and the core copies it into the acknowledge toggle
       during its logic reset, so no reset is taken as a request.
     - ``axil_resets`` (``resets``)
   * - P3
     - A core reset that the synchronizer sees at one edge is missed by the AXI4-Lite side, so an
       outstanding write is answered OKAY and lost and the last request is performed again.
     - Serious
     - The lite side is held in the whole window up to the end of the core logic reset.
     - ``axil_resets`` (``resets``)
   * - P4
     - An access presented just after lite_rst_n falls is accepted at the edge before the lite logic
       reset and dropped without a response.
     - Moderate
     - The lite logic reset follows the synchronized reset by one lite cycle, the synchronized reset
       holds the readies low, and a ready rises only for valids seen at two lite edges in a row.
     - ``axil_resets`` (``resets``)
   * - P5
     - A SOLVER write between the TRS symbols that complete a burst changes the grid search of that
       burst.
     - Moderate
     - TRS beats carry their slot's min_spacing and weak_ratio, and the search uses those of the slot in
       which its burst completed.
     - ``solver_snapshot`` (``trs_burst``)
   * - P6
     - Unmatched DMRS symbols that follow a complete slot delay its output start by their absorption
       time (3,312 cycles each at 69 PRBs).
     - Moderate
     - Once the slot has issued its N positions, every further DMRS symbol of the slot is discarded at
       the slot control, which flags the unmatched ones.
     - ``complete_slot`` (``prb1_dmrs4``)
