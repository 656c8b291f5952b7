.. ===========================================================================
.. q01-packet-phase.rst : latency and rate after a packet in mid-view
.. ===========================================================================

=========================================
q01 Latency and rate after a packet
=========================================

1 Fault
=======

At 8 multipliers, a good configuration packet that follows an odd number of
a view's pairs leaves the block slow for the rest of the view. The pairs
after it are released at 0.670 pairs a core cycle (79.0 M pairs/s) instead
of 0.800, and a pair takes up to 49 cycles from its release to the output
register with ``out_ready`` high, against the specification's 42-cycle bound
(specification, section 9). After an even number of pairs the rate stays at
0.800 and the latency at 38 cycles. At 6 multipliers no count of pairs
before the packet has any effect.

The latency bound holds whatever the input rate, with ``out_ready`` high and
no earlier result waiting at the output, so the latency figure is a miss of
the specification as it stands. The specification states the block's rate
only for a view that holds no good packet (section 9), but a packet holds
releases only for its drain and write (section 6.3), and every resource on
the pair path must carry 4 pairs in 5 cycles with no lost cycle
(section 16.2). The probe therefore holds the pairs after the packet to the
workload's bound.

No check of the project measures latency or rate after a packet in
mid-view, by reading of the benches and the case generator. ``make
latency-check`` runs the top testbench's latency and workload cases, whose
tables are loaded before the first view marker, the workload figure at
8 multipliers comes from the same workload case, and the top testbench
judges latency only in its latency case, at a low rate. The RTL was not
changed.

2 Probe
=======

``make probe-packet-phase`` runs tb/packet_phase_probe_tb.sv on the RTL of
``dfe_top`` in the four-state simulator at 6 and 8 multipliers, with the
packet after 0 to 7 pairs, so that the first pair after it goes to each
partition in turn. The bench runs both clocks at their rated periods
(8.474 ns and 10.416 ns), resets both pins together and sends one legal view
at the link's full rate with ``out_ready`` high: a view marker, P pairs
(``+pairs_before=P``), a one-word coefficient packet (mask 0001, table 2,
address 0, ``kl_t`` = 0) and the view's other 2,048 - P pairs. The view's
last four pairs are in column 63, so every pair is released without a word
behind the view.

Latency is counted as ``make latency-check`` counts it: from the cycle of
``u_pair_dealer.release_pair``, which is the pair's FIFO read and its
release in the sense of the specification, section 4, to the first cycle of
its result in the output register (``u_output_stage.out_load`` at the edge
before), matched in release order. Every result of the view is judged,
because ``out_ready`` never falls. The rate is the number of releases after
the packet, less one, over the cycles from the first of them to the last.
A case passes when exactly one good packet is written, all 2,048 pairs are
released and output, the greatest latency is at most 42 cycles, and the rate
after the packet is at least the workload's bound, 4 pairs a pair interval
at 118 MHz rounded down to whole M pairs/s: 0.568 pairs a cycle at
6 multipliers (67.0 M pairs/s) and 0.797 at 8 (94.0 M pairs/s).

The sixteen cases took 17.6 to 18.7 s in all over four runs, about 1.1 s
each. The table gives the greatest latency in cycles and the rate after the
packet in pairs a core cycle.

=============  ==========  ==========  =================  ==========  ==========  =================
P              Latency 6   Rate 6      Verdict 6          Latency 8   Rate 8      Verdict 8
=============  ==========  ==========  =================  ==========  ==========  =================
0              39          0.572       pass               38          0.800       pass
1              38          0.572       pass               49          0.670       fail
2              39          0.572       pass               38          0.800       pass
3              38          0.571       pass               49          0.670       fail
4              39          0.572       pass               38          0.800       pass
5              39          0.572       pass               49          0.670       fail
6              39          0.572       pass               38          0.800       pass
7              39          0.571       pass               49          0.670       fail
=============  ==========  ==========  =================  ==========  ==========  =================

A failing and a passing case at 8 multipliers read as follows.

.. code-block:: text

   FAIL  packet after 1 of the view's pairs, 8 multipliers: greatest latency 49 cycles, 0.670 pairs a cycle after the packet
     PROBE FAIL: greatest latency 49 cycles, bound 42
     PROBE FAIL: 0.670 pairs a cycle after the packet, bound 0.797

   2048 pairs released, 2047 of them after the packet, 2048 results output, 1 of 1 good packet written
   packet: last release before it in core cycle 155, write in 193, first release after it in 194
   latency from the release: greatest 49 cycles (result 51), 2021 results over 42 cycles
   latency from the release: first result over the bound is result 27
   rate after the packet: 0.670 pairs a core cycle, 79.0 M pairs/s, bound 0.797

   2048 pairs released, 2046 of them after the packet, 2048 results output, 1 of 1 good packet written
   packet: last release before it in core cycle 156, write in 195, first release after it in 196
   latency from the release: greatest 38 cycles (result 7), 0 results over 42 cycles
   rate after the packet: 0.800 pairs a core cycle, 94.4 M pairs/s, bound 0.797

In every failing case the first result over the bound is the 27th after the
packet, and every later result of the view is over it. The rate of 0.670
includes the first releases after the write, which the full FIFO allows at
one a cycle, and the view's last four pairs. Within the view the releases
run at 4 in 6 cycles (0.667), as section 3 shows.

3 Mechanism
===========

The mechanism below was read from rtl/top/east_merger.sv and
rtl/partition/result_output.sv and followed in cycle listings of the
merger's order head, the result ports of partitions 1 and 3 and the
dealer's releases, taken with a monitor that was written for the diagnosis
and not kept. It is not proved for every count of pairs before the packet:
only P = 1 and P = 2 at 8 multipliers were listed cycle by cycle.

A partition offers its result in every other cycle only, because
``result_ready`` is captured by a register next to its pin (Tieke-DFE
interface, section 2). A result that reaches an empty port is offered in
the next cycle, while a result that waits at the port is offered two cycles
after the previous offer or transfer. The east merger takes results in
release order and raises ``result_ready`` of partition 1 or 3 only while
that partition's code is at the head of the order FIFO. When the result is
waiting but not offered in that cycle, the merger loses the cycle. At
8 multipliers a frame of 5 cycles holds 4 merges and one spare cycle.

With the packet after 2 pairs, the releases after the write go to
partitions 2, 3, 0 and 1 in turn. Partitions 1 and 3 are released two cycles
apart and offer their results in the same cycles, and their codes stand two
places apart in the release order, so at most one of them misses its offer
in a frame, and the spare cycle absorbs it.

With the packet after 1 pair, the releases after the write go to partitions
1, 2, 3 and 0. Counted in cycles from the first of them, the result of
partition 1 reaches an empty port and is merged at its first offer, in
cycle 32. The merger then waits for the first west result, of partition 2,
until cycle 36. Partition 3's result is offered in cycles 34, 36 and 38, and
the merger, which reaches it in cycle 37, takes it in cycle 38. From then on partitions 1 and 3 offer in alternate cycles, and the
merger misses each of them once: a frame takes 6 cycles, 4 merges and 2 lost
cycles. The frame length is even, so the phase of each port repeats from
frame to frame. The merger now carries fewer results than are released, the
results wait at the ports, and every one of them is offered a cycle after
the merger first asks for it. The releases then fall to the merger's rate,
4 in 6 cycles.

The cycles from 400 to 2,200 of each case were counted as merges, cycles
in which the head result of partition 1 or 3 was waiting at its port but not
offered, and cycles in which the head waited for a west result.

=====================  ======  ================  ================  ====================
Case                   Merges  Partition 1 lost  Partition 3 lost  Waiting for the west
=====================  ======  ================  ================  ====================
8 multipliers, P = 1   1,200   300               300               0
8 multipliers, P = 2   1,440   60                120               180
6 multipliers, P = 1   1,029   0                 257               514
=====================  ======  ================  ================  ====================

With the packet after 1 pair every cycle is a merge or a lost cycle, one for
each result of partitions 1 and 3. At 6 multipliers a frame of 7 cycles has
three spare cycles, so the merger stays ahead even with two lost cycles a
frame, the ports empty, and the results are offered when they arrive.

The same monitor, with ``out_ready`` held low for some cycles from core
cycle 700 of the case with the packet after no pair, showed that a stall of
the output reaches the same state. At 8 multipliers stalls of 1 and
2 cycles left the rate at 0.800. Every stall tried of 3 to 25 cycles (3, 4,
5, 7, 10 and 25) left 533 or 534 merges and 266 or 267 lost cycles in cycles
1,400 to 2,200 (0.666 a cycle), with a greatest latency of 49 cycles for the
stalls of 3 to 10 cycles. A stall of 5 cycles in the case with the packet
after 2 pairs did the same. At 6 multipliers stalls of 5 and 25 cycles left
the rate at 0.572. The probe runs no such case.

4 Fault runs
============

``make fault-packet_phase_bound`` runs the probe with the latency bound at
37 cycles, one below the 38 that every case takes, and every case must fail
by the bench's latency check. All sixteen failed so, with the greatest
latencies of the table above, in 17.3 s.

.. code-block:: text

   pairs0-6: PROBE FAIL: greatest latency 39 cycles, bound 37
   pairs0-8: PROBE FAIL: greatest latency 38 cycles, bound 37
   pairs1-8: PROBE FAIL: greatest latency 49 cycles, bound 37

``make fault-dealer_pace_long`` runs the probe on a copy of the RTL with
tests/faults/dealer_pace_long.patch, which reloads the dealer's pace counter
with the pair interval instead of one less, so that each partition is
released every 8 cycles at 6 multipliers and every 6 at 8. Every case must
fail by the bench's rate check, and all sixteen did, in 21.7 s. The
latencies stayed within the bound (38 and 39 cycles at 6, 37 at 8), so the
rate check failed on its own.

.. code-block:: text

   pairs1-6: PROBE FAIL: 0.500 pairs a cycle after the packet, bound 0.568
   pairs1-8: PROBE FAIL: 0.667 pairs a cycle after the packet, bound 0.797

5 Outcome
=========

The fault stands. The probe stays in the Makefile as a listed miss and is
not a step of CI, and signoff/pending carries it. The RTL was not changed,
and no fix was designed or tried.

Not covered: packets of more words, to other partitions or tables, and
several packets in one view; whether the slow state ends at the next view
marker or at a later packet after an even count of pairs; the grade's
netlists; the result data, which the bench does not compare with the model;
and the bound on a packet's hold of releases (specification, section 6.3),
which the probe does not measure. The stalls of ``out_ready`` in section 3
were run only with the monitor that was not kept.
