.. =============================================================================
.. r04_own_checks.rst : the project's own checks on bad inputs
.. =============================================================================

==========================================
r04 The project's own checks on bad inputs
==========================================

1. Checks
=========

Each check that the project writes was run once on an input with a known fault, to see it fail. The
results are given in the table below.

=============================  =================================================  =============================
Check                          Bad input                                          Outcome
=============================  =================================================  =============================
check_floorplan.py             DEF with one bank rotated, a TRS macro in the      exit 1, six items failed
                               notch and a pilot pin moved
check_floorplan.py             r03 placement, six pilot pins on M5 straps         exit 1, ``pin clearance``
check_x_after_reset.py         RTL copy with the resets of tvalid and the FIFO    exit 1, ``m_axis_est_tvalid
                               head removed                                       is x``
scan_shift_sim.py              netlist copy with one scan input moved             exit 1, chain 1 broken
Testbench handshake assertion  RTL copy whose tvalid ignores tready               ``handshake``, ``workload``
                                                                                  and ``resets`` runs fail
check_targets.py               be01 final report with the earliest core_clk       exit 1, ``skew core_clk ss``
                               arrival at SS lowered to 250 ps                    and ``skew both ss``
=============================  =================================================  =============================

The broken copies were made in the build folder and are not committed.

2. Not checked
==============

check_targets.py has run only on the final database of the earlier, smaller netlist (be01), where every
item passed, and on the edited copy of its report above.
