.. ===========================================================================
.. q02-packet-phase-stalls.rst : the merger after packets and output stalls
.. ===========================================================================

==================================================
q02 The merger after packets and output stalls
==================================================

1 Fault
=======

The east merger takes results in release order, at most one a cycle, and
asked for the result of partition 1 or 3 only while that partition's code
stood at the head of its order. A partition offers its result in every
other cycle only, so once results waited behind the merger an east port
could miss its turn once a frame. At 6 multipliers the three-beat west
collector took a result only in a cycle in which it could start it, so a
west result that was offered in the wrong cycle waited one more. In both
cases the merger fell below 4 results a pair interval, the dealer's result
credits held the releases to the merger's rate, and the state lasted to the
end of the view (run q01 for the packet case at 8 multipliers).

2 Probe
=======

``make probe-packet-phase`` runs tb/packet_phase_probe_tb.sv on the RTL of
``dfe_top`` in the four-state simulator at 6 and 8 multipliers. Each case is
one legal view at the link's full rate, a view marker and 2,048 pairs, and
the next view is sent only when every result of the last one is out, so
each view starts with the pipeline empty after its marker's update.

==============  ==============================================  ==========================
Family          Perturbation                                    Cases a grade
==============  ==============================================  ==========================
packet          good one-word coefficient packet after P pairs  41 (P = 0 to 40)
stall           ``out_ready`` low for L cycles from cycle s     30 x 42 at 6, 30 x 60 at 8
==============  ==============================================  ==========================

The packet's drain empties the pipeline, so the state after its write
depends on P through the partition of the next pair (P mod 4) and the slot
of the next west result in the packed stream's frame of five results
(P mod 10). Both repeat every 20 pairs, and 0 to 40 runs each residue twice.
A stall's start s counts from the first cycle of the view's first result in
the output register. The state there repeats with the dealer's pace (7 or
5 cycles), the ports' alternate offers (2 cycles) and the west stream's
beats (3 a result at 6, a frame of 12 at 8), which gives 42 and 60 cycles.
The link phase of each case is (3 P + 5 L + 3 s) mod 8 eighths of a core
period. Moving every case by four eighths changed no verdict or figure on
the RTL of release 1.4, since the FIFO stays full after each update.

A case is judged on the following.

* Latency from ``u_pair_dealer.release_pair`` to the first cycle of the
  result in the output register, matched in release order. Every result of
  a packet case is held to 42 cycles. After a stall, a pair released x
  cycles after ``out_ready`` rises is held to 67.5 - x / 7 cycles at
  6 multipliers and 54 - x / 25 at 8, or to 42 where that is larger, which
  is 42 from 179 and 300 cycles after the rise (specification, section 9.1).
* The rate of the results after the packet or the stall, and of the
  releases, at least 0.568 pairs a cycle at 6 and 0.797 at 8. After a stall
  the releases count from the same 179 or 300 cycles, since the first
  releases then wait once for the partitions' result credits.
* The first release after a packet at most 76 cycles after the read of its
  CRC word (specification, section 6.3).
* Every pair released once, in the view's order, and output once, and one
  good packet written in a packet case, none in a stall case.

The stall lengths run in groups of two, one simulation a group, 32
simulations in all, 8 at a time on one thread each, in 153 to 198 s.

Judging the pairs released right after a stall against 42 cycles would
fail any merger with these credits. A copy of release 1.4's RTL whose
result ports offered in every cycle, a stand-in for a merger that loses no
cycle that was not kept, took up to 56 cycles at 6 and 44 at 8 for such
pairs, and 660 and 72 of its stall cases would have failed.

3 Before and after
==================

The same probe ran on the RTL of release 1.4 (``git archive v1.4 rtl``,
``PACKET_PHASE_SOURCE``) and on the mended RTL of commit 798150b.

======  =======  =====  ==============  ==============  ==================  ==================
Grade   Family   Cases  Failed, 1.4     Failed, now     Worst latency,      Lowest release
                                                        1.4 / now           rate, 1.4 / now
======  =======  =====  ==============  ==============  ==================  ==================
6       packet   41     0               0               39 / 37             0.571 / 0.571
6       stall    1,260  726             0               72 / 57             0.500 / 0.571
8       packet   41     20              0               49 / 37             0.670 / 0.800
8       stall    1,800  1,608           0               49 / 49             0.667 / 0.800
======  =======  =====  ==============  ==============  ==================  ==================

On release 1.4 every packet after an odd count of pairs and every stall of
5 cycles or more at 8 multipliers left the block at 0.667 to 0.672 pairs a
cycle with 49 cycles of latency, and at 6 multipliers stalls of 5 cycles or
more left it at 0.500 with 69 to 72 cycles, or at 0.571 with one result in
eight at 43 cycles, at 6 to 33 of the 42 starts. With the mend the worst
latency after a stall, 57 and 49 cycles, falls in the drain, and every
result released from 179 or 300 cycles after the rise took at most
37 cycles. The longest packet hold was 38 cycles at both grades.

.. code-block:: text

   6 multipliers, stall cases: 1260 run, 0 failed, worst latency 57 cycles, lowest release rate 0.571, lowest output rate 0.571 pairs a cycle
   8 multipliers, packet cases: 41 run, 0 failed, worst latency 37 cycles, lowest release rate 0.800, lowest output rate 0.799 pairs a cycle, longest packet hold 38 cycles
   8 multipliers, stall cases: 1800 run, 0 failed, worst latency 49 cycles, lowest release rate 0.800, lowest output rate 0.800 pairs a cycle
   PASS  3142 of 3142 cases run, 0 failed, 0 simulation faults

4 Mend
======

The merger now has one entry for each of partitions 1 and 3, which takes
the partition's next result whenever it is offered, and ``result_ready`` of
those partitions is the entry's empty flag. The three-beat collector at
6 multipliers keeps the next result in release order in a stage register,
as the packed collector at 8 already did (commits 4dafd1b and 908b2f1).
A first version gave the top at 6 multipliers a third west credit and
entry as well. With two credits and the stage register every case passed,
with 57 cycles in the worst drain against 54 with three, so the third was
taken out: two credits carry one result in 3 cycles, what the three-beat
stream carries.

With the entries held outside the partitions, the release order's bound
rises to 42 and 43 entries before link resets (44 and 45 with two
invalidate codes), and the order FIFO probe's streams were refilled to it
(commit ebb4600, greatest occupancy 43 and 44). The latency check gave
37 cycles at both grades at the full rate (38 and 39 before).

5 Fault runs
============

Each fault run takes a subset and requires every case of it to fail by the
named check.

==============================  =============================================  ============================
Target                          Fault                                          Result
==============================  =============================================  ============================
``fault-packet_phase_bound``    latency bound at 36, below the 37 of every     96 of 96 fail by latency
                                case
``fault-dealer_pace_long``      pace one cycle longer                          96 of 96 fail by rate
``fault-merger_in_turn``        east results taken only on their turn          41 of 41 at 8 fail by latency
``fault-west_stage_unused``     three-beat collector without its stage         40 of 40 at 6 fail by latency
==============================  =============================================  ============================

All four are steps of CI with the probe. The packet hold was seen to fail
once outside CI: with ``PACKET_PHASE_HOLD=37`` 17 of the 82 packet cases
fail by it. ``make fault-stream_credit_extra`` shows the west collector's
new credit assertion failing at both grades on a merger whose credit line
stays high.

6 Not covered
=============

The count and packet checks were not seen to fail, since no input that
breaks them was run. Stalls longer than 30 cycles or starting after the
view's first frames, more than one stall or packet in a view, packets of
more words or to other partitions, the netlists and the result data were
not run. The drain bound rests on the merger's rate while results wait,
4 results in 6 cycles at 6 multipliers and in 4.8 at 8, which is argued
from the stream's rate and measured only through these cases.
