.. ===========================================================================
.. v01-mutants.rst : mutant survivors, new tests and coverage
.. ===========================================================================

=====================================
v01 Mutants, coverage and latency
=====================================

1 Runs
======

Mutants were drawn at both levels (``--only mutants -j 4``) on the frozen RTL,
before and after the test changes below. The bars are 26 of 30 over all
modules and 14 of 20 in control logic. The figures are listed in the
following table.

==========================  ===============  ===============  ===============  ===============
Level                       All, before      All, after       Control, before  Control, after
==========================  ===============  ===============  ===============  ===============
``dfe_top``                 27 of 30 (90%)   27 of 30 (90%)   18 of 20 (90%)   18 of 20 (90%)
``dfe_partition``           26 of 30 (87%)   26 of 30 (87%)   19 of 20 (95%)   19 of 20 (95%)
==========================  ===============  ===============  ===============  ===============

Coverage from the bench (``--only coverage``) is given below.

==========================  ========  ========
Level                       Lines     Branches
==========================  ========  ========
``dfe_top``                 99.0%     97.7%
``dfe_partition``           99.2%     99.1%
==========================  ========  ========

No exclusion was needed. The branches left are scan-mode arms of the reset
control (run by the scan shift simulation), the two handshake ``join`` arms
taken only when a second reset request meets the first one's handshake, and
the partition's delayed-neighbour arm described in section 3.

2 Changes to the tests
======================

The ``backpressure`` case gains two views. In the first, partition 0 alone
sends 128 pairs in tiles 0 and 1 with ``out_ready`` high in 20% of cycles, so
that both west entries of the east merger fill and two results of one tile
are merged, and summed by the estimator, in consecutive cycles. In the
second, the generator places one probe pair in each tile whose result differs
between the true sums and sums that lost one report of tile 0. With the
estimator's same-tile forwarding removed from a copy of the RTL, the case
fails with 21 errors, and every case passed before.

The testbench now bounds what a core reset may lose. A result whose releasing
word was transferred at least 133 core cycles (a release bound of 90, 42 to
the output register and one to leave it) before ``rst_core_n`` fell, with no
control word near it and ``out_ready`` high from 400 cycles before up to the
fall, must have left before the reset. The same rule with the release bound
alone already applied to link resets. The replay stand-in with a 150-cycle
latency and a paced ``in_ready`` fails it::

   BENCH FAIL: test resets: segment 3 ended after 403 results, but results up
   to 407 (expected entry 1827, 0x006c0067, released by SEND 5383, transferred
   134 core cycles before the reset pin fell) must arrive

``make latency-check`` wraps the testbench in a monitor that counts core
cycles from each pair's FIFO read in the dealer to the load of its result
into the output register, in the latency and workload cases. A result behind
a stalled output is not judged. The largest figure is 39 cycles against 42.
Four cycles planted before the output register
(``tests/faults/latency_delay.patch``, ``make fault-latency_delay``) give 43
cycles and fail the check, while the testbench, whose port bound is 46
cycles, still passes.

3 Survivors
===========

No survivor could be reached by a test of the top's ports. Each is listed
with its cause.

==================================================  =========================================================
Mutant                                              Cause
==================================================  =========================================================
top 10: bank 3 capture gate's clock inverted        The capture takes the SRAM output half a cycle early, and
                                                    that output holds for the whole cycle, so a zero-delay
                                                    simulation cannot tell. Timing analysis covers it.
top 13: ``core_flush`` not reset                    It differs only while the core reset is asserted, when
                                                    every register that reads it is held in reset.
partition 12: ``leakage_valid`` not reset           As top 13. The specification holds a reset for at least
                                                    8 cycles, and one edge clears the register.
top 20: bank read enable also high in writes        Writes arrive only with no pair in flight, and the capture
                                                    registers load only in gather phases.
partition 14: bit 3 of ``sum_x`` in ``sum_x < 0``   Equivalent. Only the sign bit decides the comparison,
                                                    but the proof did not finish.
top 94, top 98, partition 15: delayed neighbour     The partition accepts a neighbour beat some cycles after
                                                    its pair beat, but the dealer and the east merger always
                                                    send it in the next cycle, so the relaunch path and the
                                                    alternating ``bus_ready`` are never used at the top.
partition 31: ``bus_ready`` not reset               It is high during a core reset, when the dealer, itself in
                                                    reset, offers nothing.
partition 106 (control): no-neighbour kind decode   As the delayed neighbour. Every beat after a pair beat
                                                    is its neighbour beat at the top.
==================================================  =========================================================

The partition's survivors 15, 31 and 106 and the top's 94 and 98 need a bench
that drives the partition's bus directly. Sign-off's extra bench would count
it for mutants but not at a release, and none has been written.

4 Not run
=========

The new ``latency_delay`` fault was run with ``make fault-latency_delay``, not
under sign-off's faults check. The latency figures come from RTL with the
kit's behavioural SRAM model.

5 Partition after the changes
=============================

The partition's configuration could not be run from the project tree after
the changes, because ``signoff/pending`` holds the row
``dfe_partition:own:utilization``, whose key names no check, and every run of
that configuration ends in SIGNOFF ERROR. Its design, bench, coverage and
mutant figures after the changes come from a copy of the project without that
row, in which the lock check was not run.
