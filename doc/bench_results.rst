.. =============================================================================
.. bench_results.rst : testbench runs against the reference model
.. =============================================================================

==================================
westerly_chest bench results
==================================

1. Bench
========

The self-checking testbench (``tb/westerly_chest_tb.sv``) drives the block from the case files in
``tests/cases/`` and compares every estimate beat that leaves the block with the beat that the reference
model gives for the same position in the stream. A run passes when no beat differs, no beat arrives after
the last expected one, the estimate handshake rule holds in every cycle and the watchdog never stops the
run for lack of progress. Each run prints one result line (beats compared and mismatches), its cycle count
and, for the sustained workload, the throughput against the lower of the lanes' rate (LANES/4 beats a
cycle) and the equalizer's 70%.

The twelve runs are those of ``design.json``. Sign-off runs them on the RTL (check bench) and on the
synthesised and final netlists (check gatesim). The gate-level runs start from an initial state of all
ones and from three random seeds, so each case runs four times there.

In the resets run the model's stream holds the beats of the slot that a core reset drops, and the
testbench skips them, so fewer beats are compared than the stream holds. Throughput is given for the
workload run alone, which drops the equalizer's ready on 30% of cycles at random.

2. Results
==========

The tables are written from the report folder of one sign-off run by ``scripts/bench_table.py``. The
commit named is the newest one that holds every source file of the run exactly as the report hashed it.
The figures below are those of run r20.

.. Bench tables, written by scripts/bench_table.py

The runs on the RTL in run r20 (the sources of commit 9d293a2) are given in the table below.

===========  ====  ===========  ==============  ==========  =======  ==============  ======
Case         Seed  Model beats  Beats compared  Mismatches  Cycles   Throughput (%)  Result
===========  ====  ===========  ==============  ==========  =======  ==============  ======
workload     1     34,776       34,776          0           174,941  100.00          pass
registers    2     1,344        1,344           0           23,309                   pass
prb1_dmrs4   3     1,008        1,008           0           18,299                   pass
prb69_dmrs1  4     11,592       11,592          0           58,723                   pass
handshake    5     2,016        2,016           0           17,551                   pass
dmrs_first   6     2,688        2,688           0           20,323                   pass
singular     7     3,696        3,696           0           30,335                   pass
trs_burst    8     7,728        7,728           0           75,449                   pass
config_mid   9     3,360        3,360           0           36,135                   pass
buffers      10    5,376        5,376           0           35,803                   pass
resets       11    5,712        4,542           0           33,471                   pass
malformed    12    4,704        4,704           0           26,695                   pass
===========  ====  ===========  ==============  ==========  =======  ==============  ======

The runs on the synthesised netlist of run r20 (the sources of commit 9d293a2) are given in the table
below. Each case ran four times, from an initial state of all ones and from three random seeds.
Mismatches are summed over the four.

===========  ====  ===========  ==============  ==========  =======  ==============  ===========
Case         Seed  Model beats  Beats compared  Mismatches  Cycles   Throughput (%)  Result
===========  ====  ===========  ==============  ==========  =======  ==============  ===========
workload     1     34,776       34,776          0           174,941  100.00          4 of 4 pass
registers    2     1,344        1,344           0           23,309                   4 of 4 pass
prb1_dmrs4   3     1,008        1,008           0           18,299                   4 of 4 pass
prb69_dmrs1  4     11,592       11,592          0           58,723                   4 of 4 pass
handshake    5     2,016        2,016           0           17,551                   4 of 4 pass
dmrs_first   6     2,688        2,688           0           20,323                   4 of 4 pass
singular     7     3,696        3,696           0           30,335                   4 of 4 pass
trs_burst    8     7,728        7,728           0           75,449                   4 of 4 pass
config_mid   9     3,360        3,360           0           36,135                   4 of 4 pass
buffers      10    5,376        5,376           0           35,803                   4 of 4 pass
resets       11    5,712        4,542           0           33,471                   4 of 4 pass
malformed    12    4,704        4,704           0           26,695                   4 of 4 pass
===========  ====  ===========  ==============  ==========  =======  ==============  ===========

The runs on the final netlist of run r20 (the sources of commit 9d293a2) are given in the table below.
Each case ran four times, from an initial state of all ones and from three random seeds. Mismatches are
summed over the four.

===========  ====  ===========  ==============  ==========  =======  ==============  ===========
Case         Seed  Model beats  Beats compared  Mismatches  Cycles   Throughput (%)  Result
===========  ====  ===========  ==============  ==========  =======  ==============  ===========
workload     1     34,776       34,776          0           174,941  100.00          4 of 4 pass
registers    2     1,344        1,344           0           23,309                   4 of 4 pass
prb1_dmrs4   3     1,008        1,008           0           18,299                   4 of 4 pass
prb69_dmrs1  4     11,592       11,592          0           58,723                   4 of 4 pass
handshake    5     2,016        2,016           0           17,551                   4 of 4 pass
dmrs_first   6     2,688        2,688           0           20,323                   4 of 4 pass
singular     7     3,696        3,696           0           30,335                   4 of 4 pass
trs_burst    8     7,728        7,728           0           75,449                   4 of 4 pass
config_mid   9     3,360        3,360           0           36,135                   4 of 4 pass
buffers      10    5,376        5,376           0           35,803                   4 of 4 pass
resets       11    5,712        4,542           0           33,471                   4 of 4 pass
malformed    12    4,704        4,704           0           26,695                   4 of 4 pass
===========  ====  ===========  ==============  ==========  =======  ==============  ===========

.. End of bench tables

3. Refreshing the tables
========================

After a sign-off run the tables are written again in place, between their two comment lines, with the
run's name from ``runs/``:

.. code-block:: text

   python3 scripts/bench_table.py build/signoff/westerly_chest r16 --write doc/bench_results.rst

The script fails when a log of a listed run is missing or lacks its result line.
