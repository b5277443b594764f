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

The twelve runs are those of ``design.json``. Four of them go on to a second case after a core and lite
reset (``+then``), and the tables name both cases and sum their model beats. Sign-off runs them on the RTL (check bench) and on the
synthesised and final netlists (check gatesim). The gate-level runs start from an initial state of all
ones and from three random seeds, so each case runs four times there.

In the resets run the model's stream holds the beats of the slot that a core reset drops, and the
testbench skips them, so fewer beats are compared than the stream holds. Throughput is given for the
workload run alone, which drops the equalizer's ready on 30% of cycles at random.

2. Results
==========

The tables are written from the report folder of one sign-off run by ``scripts/bench_table.py``. The
commit named is the newest one that holds every source file of the run exactly as the report hashed it.
The figures below are those of run r22.

.. Bench tables, written by scripts/bench_table.py

The runs on the RTL in run r22 (the sources of commit 8e786a8) are given in the table below.

============================  ====  ===========  ==============  ==========  =======  ==============  ======
Case                          Seed  Model beats  Beats compared  Mismatches  Cycles   Throughput (%)  Result
============================  ====  ===========  ==============  ==========  =======  ==============  ======
workload                      1     34,776       34,776          0           175,205  100.01          pass
registers                     2     1,344        1,344           0           24,313                   pass
prb1_dmrs4 + complete_slot    3     2,352        2,352           0           30,257                   pass
prb69_dmrs1                   4     11,592       11,592          0           58,981                   pass
handshake                     5     2,016        2,016           0           17,817                   pass
dmrs_first                    6     2,688        2,688           0           20,589                   pass
singular                      7     3,696        3,696           0           30,865                   pass
trs_burst + solver_snapshot   8     7,728        7,728           0           87,031                   pass
config_mid + config_snapshot  9     7,896        7,896           0           62,685                   pass
buffers                       10    5,376        5,376           0           36,069                   pass
resets + axil_resets          11    5,712        4,542           0           47,263                   pass
malformed                     12    4,704        4,704           0           26,965                   pass
============================  ====  ===========  ==============  ==========  =======  ==============  ======

The runs on the synthesised netlist of run r22 (the sources of commit 8e786a8) are given in the table
below. Each case ran four times, from an initial state of all ones and from three random seeds.
Mismatches are summed over the four.

============================  ====  ===========  ==============  ==========  =======  ==============  ===========
Case                          Seed  Model beats  Beats compared  Mismatches  Cycles   Throughput (%)  Result
============================  ====  ===========  ==============  ==========  =======  ==============  ===========
workload                      1     34,776       34,776          0           175,205  100.01          4 of 4 pass
registers                     2     1,344        1,344           0           24,313                   4 of 4 pass
prb1_dmrs4 + complete_slot    3     2,352        2,352           0           30,257                   4 of 4 pass
prb69_dmrs1                   4     11,592       11,592          0           58,981                   4 of 4 pass
handshake                     5     2,016        2,016           0           17,817                   4 of 4 pass
dmrs_first                    6     2,688        2,688           0           20,589                   4 of 4 pass
singular                      7     3,696        3,696           0           30,865                   4 of 4 pass
trs_burst + solver_snapshot   8     7,728        7,728           0           87,031                   4 of 4 pass
config_mid + config_snapshot  9     7,896        7,896           0           62,685                   4 of 4 pass
buffers                       10    5,376        5,376           0           36,069                   4 of 4 pass
resets + axil_resets          11    5,712        4,542           0           47,263                   4 of 4 pass
malformed                     12    4,704        4,704           0           26,965                   4 of 4 pass
============================  ====  ===========  ==============  ==========  =======  ==============  ===========

The runs on the final netlist of run r22 (the sources of commit 8e786a8) are given in the table below.
Each case ran four times, from an initial state of all ones and from three random seeds. Mismatches are
summed over the four.

============================  ====  ===========  ==============  ==========  =======  ==============  ===========
Case                          Seed  Model beats  Beats compared  Mismatches  Cycles   Throughput (%)  Result
============================  ====  ===========  ==============  ==========  =======  ==============  ===========
workload                      1     34,776       34,776          0           175,205  100.01          4 of 4 pass
registers                     2     1,344        1,344           0           24,313                   4 of 4 pass
prb1_dmrs4 + complete_slot    3     2,352        2,352           0           30,257                   4 of 4 pass
prb69_dmrs1                   4     11,592       11,592          0           58,981                   4 of 4 pass
handshake                     5     2,016        2,016           0           17,817                   4 of 4 pass
dmrs_first                    6     2,688        2,688           0           20,589                   4 of 4 pass
singular                      7     3,696        3,696           0           30,865                   4 of 4 pass
trs_burst + solver_snapshot   8     7,728        7,728           0           87,031                   4 of 4 pass
config_mid + config_snapshot  9     7,896        7,896           0           62,685                   4 of 4 pass
buffers                       10    5,376        5,376           0           36,069                   4 of 4 pass
resets + axil_resets          11    5,712        4,542           0           47,263                   4 of 4 pass
malformed                     12    4,704        4,704           0           26,965                   4 of 4 pass
============================  ====  ===========  ==============  ==========  =======  ==============  ===========

.. End of bench tables

3. Refreshing the tables
========================

After a sign-off run the tables are written again in place, between their two comment lines, with the
run's name from ``runs/``:

.. code-block:: text

   python3 scripts/bench_table.py build/signoff/westerly_chest r16 --write doc/bench_results.rst

The script fails when a log of a listed run is missing or lacks its result line.
