.. ===========================================================================
.. b01-bench-grades.rst : benches at 6 and 8 multipliers, mutant 106
.. ===========================================================================

=====================================
b01 Benches for both grades
=====================================

1 Cause
=======

The partition testbench fixed its pair interval at 7 cycles and the top
testbench its throughput bound at 67.0 M pairs/s, so neither could judge a
partition built with 8 multipliers. Both now take ``MULTIPLIERS`` as a
parameter of their own (default 6) and derive from it the pair interval, the
top's release bound and its throughput bound. The bound is the rate of four
partitions at 118 MHz, one pair each a pair interval, rounded down to whole
M pairs/s, which is how the specification's 67 M pairs/s follows from 67.4.
The derived values are listed in the following table.

==============  ================  ==================  ====================
Multipliers     Pair interval     Release bound       Throughput bound
==============  ================  ==================  ====================
6               7 cycles          90 cycles           67.0 M pairs/s
7               6 cycles          78 cycles           78.0 M pairs/s
8               5 cycles          66 cycles           94.0 M pairs/s
==============  ================  ==================  ====================

The top instantiates the partition without parameters, so
``make bench-grade MULTIPLIERS=8`` sets the partition's default in a copy of
the RTL under build/ and runs the partition testbench, every run of the top
testbench and the latency check on that copy in the four-state simulator.
The repository's RTL is unchanged.

2 Runs
======

All runs are on commit 43fd933. At 6 multipliers the top bench was judged by
``signoff run signoff/dfe_top.toml --only bench``, and ``make bench-grade``
ran the same benches in the four-state simulator at 6 and at 8. The figures
are compared in the following table.

==================================  ==============  ==============  ==============
Figure                              6, before       6, after        8
==================================  ==============  ==============  ==============
``FIGURE mpairs_per_s`` (workload)  67.43           67.43           67.43
Throughput bound                    67.0            67.0            94.0, missed
Bench latency, input transfer       38              38              38
Latency from the FIFO read          39              39              39
Partition, pair beat to result      30              30              30
Partition pair spacing checked      7 cycles        7 cycles        5 cycles
Top runs passed                     9 of 9          9 of 9          6 of 9
Partition runs passed               4 of 4          4 of 4          4 of 4
==================================  ==============  ==============  ==============

At 6 every top run prints the same figures as before, line for line
(``FIGURE cycles`` from 15,221 in ``limits`` to 22,918 in
``backpressure,seed=2``), and the partition runs repeat their earlier passes
unchanged. The top's results at 8 match the reference model in every run, so
the 8-multiplier interpolator computes the same path lengths. Three runs fail
at 8::

   FAIL  test=workload: BENCH FAIL: test workload: throughput 67.43 M pairs/s is below 94.0
   FAIL  test=resets: BENCH FAIL: test resets: segment 2 ended after 281 results, but results up
         to 281 (expected entry 1408, 0x005d006b, released by SEND 4959, transferred 70 core
         cycles before the reset pin fell) must arrive

``resets,seed=2`` fails in the same way. The latency check passes at 8, with
38 cycles in the latency case and 39 in the workload.

3 What limits the rate at 8
===========================

The workload sends its pairs with no idle link cycle, and in the throughput
window (1,728 results in 3,024 core cycles) the FIFO was never empty when the
dealer looked at it, so the stimulus does not set the figure. A monitor bench
that sampled the dealer in every window cycle, which is not part of the
repository, counted the cycles without a release as follows::

   window 3024 cycles, 1728 releases, 1728 output loads, 1728 link transfers
   no release: fifo empty 0, control head 0, dealing off 0, fourth absent 0, path busy 0, pace busy 1296
   partition 0 release gaps 7:431      (the same for partitions 1 to 3)

The limit is the dealer's pace counter (``pair_dealer``, ``pace`` with
``PACE_RELOAD`` = 6). It allows a release to a partition once every 7 core
cycles whatever ``MULTIPLIERS`` is, and because the modules are interleaved
pair by pair the head pair waits for its own partition, which gives 4 pairs
in 7 cycles at both counts. The same counter explains the failed ``resets``
runs: a backlog of 12 pairs for one partition takes 84 cycles to release
rather than 60.

With ``PACE_RELOAD`` set to 4 in a further copy of the RTL, the workload
reached 78.67 M pairs/s (1,728 results in 2,592 cycles), both ``resets`` runs
passed, and the dealer's waits moved to the path of partition 0::

   no release: ... path busy 432, pace busy 0, both 432
   west collector: serializer busy 1728, no stream credit 1728, a partition result offered and not taken 1728

The west collector sends each result of partitions 0 and 2 as three beats on
its 23-bit stream and takes the next one in the cycle of the third beat, so
it carries one west result every 3 cycles. Two of every four pairs are west
pairs, which bounds the block at 4 pairs in 6 cycles (78.7 M pairs/s), and
the backlog reaches partition 0's result credits and then the dealer. The
8-multiplier grade therefore needs the dealer's pace taken from the pair
interval and a west stream that carries a result in at most 2.5 cycles. The
east merger and the output stage were not measured past this limit.

4 Mutant 106
============

Mutant 106 sticks ``capture_kind == KIND_NO_NEIGHBOUR`` at 1 in
``partition_input``, so every taken beat counts as a neighbour beat, and a
beat of kind 2 behaves as before. At 6 multipliers another beat can change
the outcome only between a pair beat and its neighbour beat, which no pass
offered. The neighbour registers, which other beats now load too, are read
for the last time 5 cycles after the pair's confirmation, and at 7 cycles a
pair the next beat can change them 2 cycles after that read at the earliest.
At 5 cycles a pair that margin is gone, and the planted mutant fails the
existing ``random delays`` pass at 8 multipliers.

The last pass of the ``neighbour`` runs now offers a reserved beat between
the pair beat and its neighbour beat for 60% of the pairs, and the interface
states that such a beat is ignored, as the RTL does. The earlier passes draw
the same stimulus as before. ``signoff run signoff/dfe_partition.toml --only
bench,mutants -j 6`` (the draw of run r02) catches the mutant::

   106,control,caught,dfe_partition_tb.test=neighbour,"rtl/partition/partition_input.sv:124: 'capture_kind == KIND_NO_NEIGHBOUR' stuck at 1, ..."
   BENCH FAIL: test neighbour: reserved beats before the neighbour: 101 results differ from the reference pass

The mutant check then reads 28 of 30 over all modules and 20 of 20 in
control logic, against 28 of 30 and 19 of 20 in run r02, and survivors 12
and 14 are left. The same fault planted in a copy of the RTL
(``make fault-partition_neighbour_any_beat``) fails the new pass, and the
two earlier faults and ``fault-latency_delay`` still fail as before.

5 Not run
=========

Sign-off cannot run the benches at 8, since the design it reads is the
repository's RTL at 6, so the 8-multiplier runs are the four-state
simulator's alone. The ECO configuration of the partition, which lists the
same extra bench, and coverage were not run. No synthesis or layout was run.
The case generator's run-time estimate still assumes 7 cycles a pair, which
sets no bound. The locked throughput goal of the top stays 67.0 M pairs/s.
