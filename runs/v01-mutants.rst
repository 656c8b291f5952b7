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
it for mutants but not at a release. Section 6 describes the bench written
for the partition since.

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

6 Partition bench
=================

6.1 Bench
---------

The partition testbench (``tb/dfe_partition_tb.sv``) drives the partition's
bus and result port directly. Sign-off runs it as an extra bench of
``dfe_partition`` in four runs (``+test=neighbour`` and ``+test=resets``, each
with seeds 1 and 2), so it counts for mutants and coverage but not at a
release. ``make bench-partition-bus`` runs the same four runs in the four-state
simulator. Each run takes under a second in Verilator.

Each run writes the channel and calibration tables over the bus and sends the
same 160 pairs in several passes. The first pass, with every neighbour beat in
the cycle after its pair beat and ``result_ready`` high, is kept as the
reference, and every other pass must give the same result stream. The other
passes hold the neighbour beat back for each delay from 0 to 12 cycles and for
20 to 49 cycles, offer and withdraw beats in random cycles, put reserved beats
between pairs, give every absent neighbour new data and stall
``result_ready`` at random and for up to 60 cycles. No model of the
partition's arithmetic is used. The bench also checks the interface's rules:
``bus_ready`` and ``result_valid`` low in reset, pair beats taken at most once
every 7 cycles (exactly 7 in the reference pass), the tile of every result,
results offered at most 32 cycles after their pair beats (30 were measured),
at most every other cycle, and a result that was not taken offered again two
cycles later unchanged.

The reset runs keep a second reference, taken with the coefficients at their
reset values. A core reset in idle, between a pair beat and its held-back
neighbour beat, with results held at the port, and at each of 14 phases of
the pair interval must be followed by that reference again, because a reset
returns the coefficients and estimates to their reset values and keeps both
tables. The pass after a reset starts in the first cycle after it. Beats
offered during a reset must be ignored, and no result may leave between a
reset and the next pass's first pair.

6.2 Survivors before and after
------------------------------

The same command was run before and after the bench, the first time on an
export of commit 62825a9 outside the repository::

   signoff run signoff/dfe_partition.toml --only bench,mutants,coverage -j 6 --out build/signoff/pbench

Its figures are compared in the following table.

==========================  ====================  ====================
Figure                      Before                After
==========================  ====================  ====================
Mutants, all modules        26 of 30 (86.7%)      28 of 30 (93.3%)
Mutants, control logic      19 of 20 (95.0%)      19 of 20 (95.0%)
Survivors                   12, 14, 15, 31, 106   12, 14, 106
Line coverage               99.24% (654 of 659)   99.55% (656 of 659)
Branch coverage             99.14% (230 of 232)   99.57% (231 of 232)
==========================  ====================  ====================

Both runs passed all three checks and ended in SIGNOFF PARTIAL. The survivor
lines after the bench are these::

   PASS  mutants      2 of 2 items passed, 219 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 12 (all): rtl/partition/leakage_correction.sv:52: u_leakage_correction.leakage_valid is never reset
           note: survivor 14 (all): rtl/partition/grid_locator.sv:185: u_grid_locator.sum_x[3] inverted in 'sum_x < 0', in the logic of u_grid_locator.position_x (Yosys's $lt, pin A, bit 3 of 22)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 106 (control): rtl/partition/partition_input.sv:124: 'capture_kind == KIND_NO_NEIGHBOUR' stuck at 1, in the logic of u_partition_input.capture_neighbour

In ``mutants.csv`` both former survivors are caught by the first run of the
new bench::

   15,all,caught,dfe_partition_tb.test=neighbour,"rtl/partition/partition_input.sv:196: 'pending_valid & capture_neighbour' stuck at 0, ..."
   31,all,caught,dfe_partition_tb.test=neighbour,"rtl/partition/partition_input.sv:293: u_partition_input.bus_ready is never reset"

The branch left uncovered before the bench, other than the synchronizer's
scan arm, was the delayed-neighbour arm of ``bus_ready``
(``partition_input.sv:286``).

6.3 Planted faults
------------------

Survivors 15 and 31 were planted in copies of the RTL
(``tests/faults/partition_relaunch_lost.patch`` and
``tests/faults/partition_ready_unreset.patch``), and ``make fault-NAME`` fails
the bench on each::

   FAIL  test=neighbour: BENCH FAIL: test neighbour: watchdog: every delay has 12 of 160 results after 2001 cycles (core cycle 8217)
   FAIL  test=neighbour: BENCH FAIL: test neighbour: bus_ready is x with rst_core_n low (core cycle 1)

With registers started at zero instead of unknown, the second fault fails at
the second clock edge of the first reset (``bus_ready is 1``). A form of it
that keeps ``bus_ready`` unchanged through a reset fails at the idle reset of
the reset runs. Survivor 106 planted by hand in the same way passes all four
runs, as its cause below predicts.

6.4 Survivors left
------------------

The three survivors left are explained below.

=========================================  ==================================================
Survivor                                   Cause
=========================================  ==================================================
12: ``leakage_valid`` not reset            Its D input is the crosstalk filter's last stage
                                           flag, which the reset holds low, so the register
                                           differs only until the first clock edge of a reset
                                           of at least 8 cycles, while every register that
                                           reads it is itself in reset.
14: bit 3 of ``sum_x`` in ``sum_x < 0``    Equivalent. ``make prove-grid-sign`` proves all 680
                                           register and output comparisons of the grid
                                           locator equal with the bit inverted, and
                                           ``make fault-grid_sign_bit``, which inverts the
                                           sign bit instead, leaves 18 unproven.
106: no-neighbour kind stuck at 1          Every taken beat then counts as a neighbour beat,
                                           which differs only for a beat of another kind
                                           between a pair beat and its neighbour beat, and the
                                           interface allows none there. The other effect, the
                                           neighbour registers loaded by other beats, falls
                                           in cycles in which ``bus_ready`` has kept them
                                           unread since the last pair, by reading of the RTL.
=========================================  ==================================================

A version of survivor 12 that keeps the register's value through a reset
would be caught by the resets at every phase of the pair interval, which the
planted copy confirmed. Sign-off's lost reset therefore leaves the D input in
place, and its mutant stays a survivor.

6.5 Not run
-----------

The extra bench does not count at a release, where the partition's figure over
all modules stays 86.7% against the bar of 85%. The top's survivors 94 and 98
are left, because an extra bench must have the configuration's own top.
Sign-off's gate-level runs take only the design's bench, so the partition
bench was not run on a netlist. Its Verilator runs were those of the mutant
and coverage checks, and one local Verilator build gave the same output as
the four-state simulator line for line. The cause given for survivor 106 was
not proven formally. The ECO configuration, which names the same design, was
not run.
