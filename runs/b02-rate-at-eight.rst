.. ===========================================================================
.. b02-rate-at-eight.rst : the top at 94 M pairs/s with eight multipliers
.. ===========================================================================

=====================================
b02 Rate at eight multipliers
=====================================

1 Limiters
==========

Run b01 left the top bench at 8 multipliers at 67.43 M pairs/s against its
bound of 94.0, with both reset runs over their release bound. The first
limit was the dealer's pace counter, which released a pair to each partition
once in 7 cycles at any multiplier count. Behind it b01 found the west
stream, which carried one result of partitions 0 and 2 in 3 cycles, and the
design review's finding G1 added its credit loop, 2 credits that each served
one result in 6 cycles. Both held the west results to 0.333 a cycle against a
load of 0.4.

With the pace taken from the pair interval and a packed west stream with
three credits (section 2), the workload reached only 70.79 M pairs/s. A
monitor bench, which is not part of the repository, sampled the dealer, the
collector and the merger in every cycle of the throughput window::

   window 2879 cycles, 1728 releases, 863 west takes, 1727 merges
   no release 1151: fifo empty 0, control head 0, dealing off 0, fourth absent 0, path busy 1151, pace busy 288
   partition 1 path busy 576 pace busy 144 gaps: 5:144 7:143 8:144
   collector: no credit 288, offered not taken 576

A partition offers its result only in every other cycle, because its
``result_ready`` is captured by a register beside the pin. The packed beat
that ends one result can start the next only in its own cycle, so half the
offers missed it, the beat was sent with padding and the stream idled for a
cycle. The west results then reached the merger late, the merger took the
results of partitions 1 and 3 only in release order behind them, their result
queues filled, their ``bus_ready`` stayed low and their bus credits came back
late, which the dealer saw as a busy path.

2 Fixes
=======

All changes are in the top's units and take effect only below 7 cycles a
pair. The top derives the pair interval from ``MULTIPLIERS`` and passes it
to the dealer, and the stream format to the collector and the merger.

* ``pair_dealer`` reloads its pace counter with the pair interval less one.
* ``west_collector`` packs results back to back into 28-bit beats, in frames
  of five results in twelve beats, and holds three credits. A stage register
  takes the next result in release order at its offer, so that it is at hand
  for the beat that can start it.
* ``east_merger`` has three west entries, each keeping the beats of its
  result and its place in the frame, and aligns the result when it merges it.
  It follows the frame from ``stream_valid`` alone.
* A release to partition 2 is logged with sequence code 7, and the merger
  takes the scatter report's partition from the code (finding G2).

The specification, section 16, gives the grade's rate table, the stream's
frame and width, the credit counts and the latency at 8. The monitor then
showed every resource at the rate of the pace::

   window 2160 cycles, 1728 releases, 864 west takes, 1728 merges
   no release 432: fifo empty 0, control head 0, dealing off 0, fourth absent 0, path busy 0, pace busy 432
   west: credit blocked 0, open with nothing to start 72, stream beats 2088, restarts 72
   crossing beats 1728, merger head waiting 432

``make bench-grade`` and ``make latency-check`` now select the grade by the
define ``DFE_MULTIPLIERS`` through the simulator's define option, beside the
benches' own ``MULTIPLIERS``, so the copy of the RTL and ``grade-rtl`` are
gone.

3 Figures
=========

The grade's figures before and after are compared in the following table.
"Before" is sign-off's bench check on commit 6a9c142, "packed" the first
fix without the stage register, and "after" commit 7563459.

======================================  ==============  ==============  ==============
Figure at 8 multipliers                 Before          Packed          After
======================================  ==============  ==============  ==============
``FIGURE mpairs_per_s`` (workload)      67.43           70.79           94.41
Throughput window                       1,728 results   1,727 results   1,728 results
                                        in 3,024        in 2,879        in 2,160
                                        cycles          cycles          cycles
Top runs passed (sign-off bench)        6 of 9          8 of 9          9 of 9
Partition runs passed (sign-off bench)                                  12 of 12
Latency check, low rate                 38                              37
Latency check, full rate                39                              38
Bench latency from the input transfer   38              38              38
======================================  ==============  ==============  ==============

The runs behind the last column are
``signoff run signoff/dfe_top_m8.toml --only design,bench`` and the same for
``dfe_partition_m8.toml``, and ``make bench-grade MULTIPLIERS=8``, which
passed the partition bench, the top bench and the latency check in the
four-state simulator::

   PASS  bench        13 of 13 items passed, 27 s
   figures: bench_mpairs_per_s=94.41 bench_cycles=19975 bench_max_latency_cycles=38
   latency from release checked on 4608 results, 0 skipped after a stalled output or behind one, bound 42 core cycles
   BENCHES PASS at 8 multipliers

Finding G2 has a planted fault of its own. ``make
fault-grade_partition2_report`` reports every west result of the packed
stream as partition 0's in a copy of the RTL, and all nine top runs at 8 then
fail at the first result of the second view::

   FAIL  test=workload: BENCH FAIL: test workload: word 2048: segment 0 result 2048 (result 2048, expected entry 2049, released by SEND 5578): expected 0x007b0065, got 0x007e0065

``make fault-latency_delay`` still fails the latency check at 6 (43 cycles
against 42), with its patch applied at a line offset.

Both design checks fail one item each, because the grade's flow settings
(``flow/top_m8/config.mk`` and ``flow/partition_m8/config.mk``), which the
design descriptions name, do not exist on this branch yet. Every other item
passes, among them no override of the design's parameters.

4 Release 1.0.1 unchanged
=========================

Both levels were synthesized at 6 multipliers with ``make partition-synth``
and ``make top-synth`` at 4 threads, in work folders of their own, from a
clone of commit 9d3cb58 and from this branch. The repository holds no tag
``v1.0.1``, and 9d3cb58 is the commit that the README names as the release's
last, whose RTL equals that of 104d835. The top read the same partition
views in both runs. Because no routed partition existed, they were written
from the released partition's floorplan (``2_floorplan.odb`` of the clone's
run) by a script outside the repository, each corner in a session of its own.
Both netlists are equal byte for byte::

   de3447d0b011de78b9bc6ef2434ba751  partition, 9d3cb58 and this branch
   81f6c0bd4be5fd0f9e9a8d25d393af17  top, 9d3cb58 and this branch

On this branch ``signoff run signoff/dfe_top.toml --only lock,design,bench``
and the same for ``dfe_partition.toml`` pass, with 67.43 M pairs/s as before,
and the latency check at 6 gives 38 and 39 cycles as in run b01.

5 Size at eight multipliers
===========================

The top was synthesized at 6 and 8 multipliers on the updated kit
(``VERILOG_TOP_PARAMS``, ``PLATFORM_DIR`` of the kit update) with the same
stand-in views, and counted by ``scripts/unit_size.py``. Only the collector
and the merger grow, as listed below.

======================  =============  =============  ==========
Unit                    Cells at 6     Cells at 8     Area at 8
======================  =============  =============  ==========
``u_east_merger``       2,111          3,074          63,646
``u_west_collector``    538            1,357          24,814
Top total               22,137         23,680         501,101
======================  =============  =============  ==========

The top's standard-cell area rises by 6.0% (472,559 to 501,101 um2), which is
1,180 cells over the plan's 22,500. The worst path of synthesis at 8 is in the
scatter estimator, as at 6. Static timing of that netlist at the slow corner,
without wires, leaves the changed units at least 3.3 ns of slack, with the
collector's worst endpoint at 3.67 ns (``hold[2]``, from a partition's result
pins) and the merger's aligned word reaching the estimator's report register
with 6.27 ns.

6 Mutants and coverage
======================

Mutants and coverage of both grade configurations were run with ``-j 3``.
The results are listed below.

=====================  ================  ================  ==========  ==========
Configuration          All               Control           Lines       Branches
=====================  ================  ================  ==========  ==========
``dfe_top_m8``         27 of 30 (90%)    18 of 20 (90%)    99.09%      97.93%
``dfe_partition_m8``   27 of 30 (90%)    20 of 20 (100%)   99.55%      99.57%
=====================  ================  ================  ==========  ==========

Every changed line of the top is covered, and no mutant in the changed units
survived. The top's survivors are those of run v01 under new numbers: a
calibration capture gate's inverted clock (12), ``core_flush`` not reset
(15), a bank read enable in writes (20) and the delayed-neighbour path (94,
100), which only the partition bench reaches. The partition's survivors 12
(``leakage_valid`` not reset) and 14 (proved equivalent by
``make prove-grid-sign``) are those of v01. Survivor 22 is new at 8
multipliers::

   survivor 22 (all): rtl/partition/bicubic_interpolator.sv:388: u_bicubic_interpolator.pair_phase[8] stuck at 1 in 'if (slot_product(lane, issue) != NONE && pair_phase[issue + 1]) begin', in the logic of u_bicubic_interpolator.g_sum[2].u_gate_sum.enable

The mutant loads row sum 2 in every cycle. At 8 multipliers row sum 2 is
updated in phases 8 and 10, column product 34 loads it in phase 11, and row
sum 6 uses the same adder in phases 11 and 12, from a start of its own. In
every other phase the extra load writes back the sum's own value. The loads
in phases 11 and 12 take row sum 6's total, but column product 34 has taken
row sum 2 at the edge that ends phase 11, and the next pair starts row sum 2
afresh in its phase 8, 5 cycles later. No output can show the mutant, so no
test can catch it. This follows from the interpolator's schedule and was not
proved formally.

7 Open and not run
==================

* The partition's mutant figure by the design's own bench alone, which binds
  at a release, is 83.3% against the bar of 85%, because the partition bench
  catches 15 and 32 and survivor 22 is new. The grade's release will need
  another draw or a reason.
* Gate-level simulation through a wrapper bench waits for the grade's first
  netlist, and the design check for the grade's flow settings.
* The top's figures at 8 are from RTL with the kit's behavioural SRAM model.
  Sizes rest on synthesis with stand-in partition views, so they are
  estimates.
* The packed stream at 7 multipliers (pair interval 6) was not simulated.
