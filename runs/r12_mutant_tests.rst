.. =============================================================================
.. r12_mutant_tests.rst : tests for the mutant survivors of run r10
.. =============================================================================

=============================================
r12 Tests for the mutant survivors of run r10
=============================================

1. Cause
========

The mutant draw of the r10 sign-off passed its bars but left nine survivors, three over all modules and
six in control logic. Four of them change what is seen at the ports, and only in cases that no bench
run reached. They are now caught by two new checks at the ports, the existing register checks and four
new directed sequences. The other five change nothing at the ports for any legal input, as section 3
argues.

Each mutant was first simulated by hand with the r10 mutant build (its mutated netlist and the
testbench of the working tree, Verilator, three compile threads). The draw was then repeated with
``signoff run signoff/westerly_chest.toml --only bench,coverage,mutants -j 3 --out build/mut_dev/signoff``
on the RTL as of commit 17ecf59 and the new testbench and cases.

2. Survivors caught by the new tests
=====================================

2.1 Checks and step codes
-------------------------

The testbench gains the checks and step codes in the table below. None of them reaches inside the design.

=====================  ==================================================================================
Addition               Function
=====================  ==================================================================================
HOLD_LIMIT (0x0D)      Fails a run when a presented pilot beat waits longer than the given number of
                       cycles for tready. The case sets it around one slot and clears it after.
PILOT_GAPS (0x0E)      Sets the share of cycles in which the pilot driver offers no beat (20% by
                       default, 0% in the workload).
WRITE_PAIR (0x10)      Two writes with awvalid and wvalid held from the first into the second, and bready
                       held low for a given number of lite cycles.
One access at a time   Fails a run when a write or read address is accepted while an earlier access of
                       the same kind is unanswered (westerly_chest interface, section 4.1). A lite
                       reset clears the count.
=====================  ==================================================================================

The hold limits come from section 2.4 of the specification: 421 cycles from the request for one DMRS
symbol with no grid search pending, and 1,911 cycles for the worst case with one. The first DMRS beat
also waits for the claim before the request and for the release after the buffer is written, so the
bench allows 64 cycles more. The r10 build with no mutant held that beat for 469 cycles and for 1,544 to
1,546 cycles in the two cases below.

2.2 Survivor 0, one more set-choice item for one or three DMRS symbols
----------------------------------------------------------------------

``last_index[0]`` stuck at 1 in the compare of ``ST_SET`` makes the set-choice loop run one index past
the last DMRS symbol when N is 1 or 3. That index has zero weights, so the noise gains and Wiener sets
stay the same, but the solver takes 10 more cycles a symbol, 140 in all. The one-symbol slot of case
``singular`` is now presented to an idle solver under a limit of 421 + 64 cycles.

.. code-block:: text

   ERROR cycle 9507 step 244: pilot beat waited more than 485 cycles for tready

The mutant held the beat for 606 cycles, the design for 469.

2.3 Survivor 93, a search started in the cycle a burst completes
----------------------------------------------------------------

With ``!burst_done`` stuck at 1 the solver starts a waiting search in the cycle in which another burst
completes. That cycle is reached only when a burst completes in the first idle cycle after a search,
while an older burst waits. The search still reads the newest copy, so the grid result is the same, but
the waiting flag stays set and the same burst is searched again, about 1,060 cycles, before the
pseudoinverse.

Case ``trs_burst`` now sends three bursts at 2 PRBs with no driver gaps. The second completes during the
search of the first, and the third after an idle gap of 879 to 885 cycles, one attempt for each gap. A
copy of the testbench that printed the solver state (kept in ``build/mut_dev/probe``, not committed)
showed the third burst completing from three cycles before to three cycles after the first idle cycle,
and in that cycle at a gap of 882. The slot of the third burst carries a DMRS symbol after D, and its
first beat is held under a limit of 1,911 + 64 cycles.

.. code-block:: text

   ERROR cycle 56740 step 1129: pilot beat waited more than 1975 cycles for tready

Note that the hit depends on the
cycle timing of the pilot input, correlator and solver. A change there moves it out of the window, and
the gaps must then be centred again with such a probe.

2.4 Survivor 94, a second write accepted behind the first
---------------------------------------------------------

With ``write_held`` stuck at 0 in ``write_ready``, a write that is presented right after the previous
one is accepted one lite cycle after the first is handed to the core, while its response is still owed.
Case ``registers`` now sends two write pairs (THRESH1_LO and THRESH1_HI, then Wiener words 13 and 90) and
reads the four words back.

.. code-block:: text

   ERROR cycle 5158 step 338: write to 01c accepted while 1 earlier write is unanswered
   ERROR cycle 55235 step 338: watchdog: no progress for 50000 cycles in write of 018

2.5 Survivor 100, a second peak of score zero
---------------------------------------------

The draw names this mutant as bit 0 of the constant inverted in ``best2 > 32'sd0``. In the mutated
netlist Yosys keeps the constant as a one-bit signed value, so the inverted bit is -1 and the test
becomes ``best2 >= 0``. The grid then reports two clusters when the strongest spaced local maximum
scores exactly 0 and the weak-peak test passes, which it always does at a weak ratio of 0.

Case ``trs_burst`` now writes SOLVER with a weak ratio of 0 and sends a burst that is built tone by tone,
one term a tone on antenna 0, so that its lag sums are exactly R4 = 0, R10 = 1 - j, R14 = 0 and
R18 = -1. Its grid peaks at g1 = 20 (S = 2,022) and has a local maximum at g2 = 43 with S = 0, so it keeps
one cluster.

.. code-block:: text

   ERROR cycle 40997 step 767: read 028: data 00032b14, expected 00020014 under mask 0003003f

3. Survivors with no effect at the ports
========================================

The five survivors below change internal state only in cycles in which no logic that reaches a port
reads it. The reasons rest on the RTL as of commit 17ecf59 at LANES = 1.

Survivor 10 (``request_read`` stuck at 1). Every bank that a request word decodes to is read in every
cycle without a write, and ``rd_data`` loads in every cycle. Writes and bank contents do not change.
``rd_data`` has two readers, and both take it three cycles after a read request of their own. The solve
stage reads antenna a at step 2a + 1 and captures at step 2a + 4. A beat that issued no read either
forces its old word to 0 (first matched symbol of a slot) or writes nothing back (unmatched symbol).
The tap window captures each row three cycles after the lane's request for it, and at LANES = 1 every
window shift comes with a read, because the prefill reads pilots 0 to 3 and the P - 4 shifts at
m = 2 to P - 3 read pilots 4 to P - 1. In every capture cycle both designs therefore hold the data of the
same read. This is the case of reads that no output uses, which sign-off's analysis did not decide.

Survivor 26 (``solve_buffer`` reset to 1). The register is read only through ``buf_wr_buffer``, loaded
while a pseudoinverse writes the buffer, ``cfg_wr_buffer``, used with ``cfg_wr_en``, and
``absorb_buffer``, loaded at the hold release that needs ``slot_claimed``. The claim that sets
``slot_claimed`` and ``cfg_wr_en`` loads ``solve_buffer`` from ``next_buffer`` at the same edge, and a
core reset clears those states as well. The reset value is never read.

Survivor 102 (``out_active`` left out of ``phase_active``). ``out_active`` is high while the lanes count
an open slot. The count rises one cycle after ``out_start``, which is set at the same edge as
``running``, and falls at the same edge as ``running`` (both on ``out_slot_sent``). Because
``start_now`` needs ``running`` low, only one phase is open at a time. ``out_active`` therefore implies
``running`` in every reachable state, and the OR is unchanged.

Survivor 103 (lane 0's ``issue_last`` loaded while ``group_issue`` is low). The lane reads ``issue_last``
only at ``strobe_fetch``, three cycles after ``group_issue``. ``group_issue`` is high in one cycle of
four, and ``group_last`` changes only at the edge that raises it. The mutated register loads in the two
cycles after ``group_issue``, so at the fetch it holds the same ``group_last``.

Survivor 105 (``tail_clear`` loaded in every cycle except step 6). ``tail_clear`` is read only at step
9 of a beat, into the old-word clear of antenna 3. The mutant then holds ``symbol_clear`` of step 8
instead of step 6. ``symbol_clear`` changes only one cycle after the first beat of a symbol is accepted,
and ``dmrs_ready`` keeps beats at least eight cycles apart, so the next value is seen from step 9 at the
earliest. Between steps 6 and 8 both designs hold the beat's own value.

Each of the five also passed all twelve runs of the new testbench by hand
(``build/mut_dev/survivors_new_tb.log``).

4. Results
==========

The figures of the r10 sign-off and of this run are given in the table below.

==============================  ======================  ======================
Figure                          r10 sign-off            r12
==============================  ======================  ======================
Mutants caught, all modules     27 of 30 (bar 26)       28 of 30
Mutants caught, control logic   14 of 20 (bar 14)       17 of 20
Survivors                       0, 10, 26, 93, 94,      10, 26, 102, 103, 105
                                100, 102, 103, 105
Bench runs passing              12 of 12                12 of 12
RTL simulation, all runs        9.8 s                   10.1 s
Lines, branches covered         98.7%, 98.1%            98.9%, 98.2%
==============================  ======================  ======================

The run's own lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 630 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw is the same thirty and twenty mutants as in r10, and its survivors are exactly the five of
section 3. Each new check failed on the mutant that it was written for and passed on the design.

5. Not checked
==============

The new cases were not run in sign-off's gatesim on a netlist. The hold limits rest on the solver times
of the specification and an allowance of the bench, not on a figure that the specification gives for
the port. Survivor 93 is caught only while its window of gaps stays centred (section 2.3). LANES = 2 to 4
was not simulated, and the argument for survivor 10 holds only at LANES = 1, where no window shift
goes without a read.
