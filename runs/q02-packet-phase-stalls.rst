.. ===========================================================================
.. q02-packet-phase-stalls.rst : latency and rate after packets and stalls
.. ===========================================================================

==================================================
q02 Latency and rate after packets and stalls
==================================================

1 Fault
=======

The east merger takes results in release order and loses every cycle in
which the head result is not offered at its port (run q01, section 3). The
probe of run q01 ran a packet after 0 to 7 pairs only, so it showed the
slow state at 8 multipliers after an odd count of pairs and nothing at 6.
The probe now also holds ``out_ready`` low, and on the RTL as it stands it
finds a slow state at both multiplier counts.

* At 8 multipliers every packet after an odd count of pairs, and every stall
  of 5 cycles or more, leaves the block at 0.669 to 0.672 pairs a cycle for
  the rest of the view, with 49 cycles from the release to the output
  register against the specification's 42 (section 9). Stalls of 3 and
  4 cycles do the same at 18 and 30 of the 60 starts, and stalls of 1 and
  2 cycles never.
* At 6 multipliers stalls of 5 cycles or more fail at 6 to 33 of the
  42 starts, in one of two states that last to the end of the view. In
  558 cases the release rate falls to 0.499 to 0.503 pairs a cycle and a
  pair takes 69 cycles. In 168 cases, all with stalls of 5 to 22 cycles,
  the rate stays at 0.571 but about one result in eight (241 to 245 of a
  view) takes 43 cycles. No packet case fails at 6.

The RTL was not changed.

2 Probe
=======

``make probe-packet-phase`` runs tb/packet_phase_probe_tb.sv on the RTL of
``dfe_top`` in the four-state simulator at 6 and 8 multipliers. Each case is
one legal view at the link's full rate, a view marker and 2,048 pairs, and
the next view is sent only when every result of the last one is out, so
each view starts with the pipeline empty after its marker's update. The
cases are listed below.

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
The failing starts repeat every 14 cycles at 6 and every 30 at 8, within
those spans.

A case is judged on the following.

* Latency from ``u_pair_dealer.release_pair`` to the first cycle of the
  result in the output register, matched in release order, at most
  42 cycles. In a packet case every result of the view is held to it, since
  ``out_ready`` never falls. In a stall case the results of pairs released
  from the first cycle with ``out_ready`` high again are held to it, except
  the first 64 of them (section 5).
* Release rate over the pairs released after the packet's write or after
  the stall, to the view's last release, at least 0.568 pairs a cycle at 6
  and 0.797 at 8. The output rate of the same pairs' results is printed but
  not judged.
* Every pair released once, in the view's order, and output once, and one
  good packet written in a packet case, none in a stall case.

The link clock is held low between views, so that the view's first link
edge falls (phase + 0.5) / 8 of a core period after a core edge, with
phase = (3 P + 5 L + 3 s) mod 8. The stall lengths run in groups of two, one
simulation a group, 32 simulations in all, 8 at a time on one thread each.

3 Results
=========

The run on the RTL as it stands gave the figures below. The worst latency
is that of the results held to the bound.

======  =======  =====  ======  =============  ===================  ==================
Grade   Family   Cases  Failed  Worst latency  Lowest release rate  Lowest output rate
======  =======  =====  ======  =============  ===================  ==================
6       packet   41     0       39             0.571                0.571
6       stall    1,260  726     69             0.499                0.500
8       packet   41     20      49             0.670                0.666
8       stall    1,800  1,608   49             0.669                0.668
======  =======  =====  ======  =============  ===================  ==================

The failed cases by stall length are listed next, out of 42 starts at 6 and
60 at 8.

=============  ============  ============
Stall length   6, failed     8, failed
=============  ============  ============
1 to 2         0             0
3              0             18
4              0             30
5              6             60
6              18            60
7              24            60
8              30            60
9 to 21        33            60
22             27            60
23 to 30       24            60
=============  ============  ============

At 8 multipliers all 20 packet cases with odd P fail and all 21 with even P
pass, as in run q01. Lines of the probe's output read as follows.

.. code-block:: text

   CASE FAIL  packet m8 pairs 1: link phase 3, latency 49 (2021 over 42), release rate 0.670, output rate 0.666, 2048 released (2047 after), 2048 output, 1 packets written, missed: latency rate
   CASE FAIL  stall m8 length 3 start 2: link phase 5, latency 49 (1951 over 42, 49 with the first 64 releases), release rate 0.671, output rate 0.668, 2048 released (2015 after), 2048 output, 0 packets written, missed: latency rate
   CASE FAIL  stall m6 length 10 start 1: link phase 5, latency 69 (1956 over 42, 69 with the first 64 releases), release rate 0.502, output rate 0.500, 2048 released (2020 after), 2048 output, 0 packets written, missed: latency rate
   CASE FAIL  stall m6 length 5 start 2: link phase 7, latency 43 (245 over 42, 43 with the first 64 releases), release rate 0.572, output rate 0.571, 2048 released (2023 after), 2048 output, 0 packets written, missed: latency
   32 simulations, 8 at a time, in 198 s
   8 multipliers, stall cases: 1800 run, 1608 failed, worst latency 49 cycles, lowest release rate 0.669, lowest output rate 0.668 pairs a cycle
   FAIL  3142 of 3142 cases run, 2354 failed, 0 simulation faults

The simulations took 198 s, and the whole target 3 minutes 19 seconds,
with other work on the machine (load average 10 to 22 on 15 cores). Two
earlier runs of the same cases at load averages of about 30 and 36 took
264 and 326 s.

4 Link phase
============

The same run with every case's link phase moved by four eighths of a core
period (``PACKET_PHASE_OFFSET=4``) gave the same verdict, latency and release
rate in all 3,142 cases. The FIFO stays full after each marker's update,
because the link delivers 0.81 words a core cycle against at most
0.80 released, and the stall's start is counted from the view's first
result, so the link phase does not move the stall within the release
pattern. A stall started at a fixed core cycle, as in run q01, lands at a
place in that pattern that depends on when the view started.

5 Results after a stall
=======================

The latency bound holds with no earlier result waiting at the output
(specification, section 9), and after a stall the results that it held
wait. At the stall's end up to 43 results can wait (specification,
section 18.3), and pairs released behind them drain through the west
stream, whose spare rate is small (1/21 of a result a cycle at 6). The
first 64 pairs released after a stall, the depth of the release order, are
therefore not held to the bound. Their greatest latency is printed.

A copy of the RTL whose result ports offer in every cycle, and take a
transfer in the cycle of its handshake, stands in for a merger that loses
no cycle. It is not a design change, since
``result_ready`` is captured beside its pin, and the copy was not kept. The
probe passed all 3,142 cases on it, with the figures below.

======  =======  =============  ===============================  ===================
Grade   Family   Worst latency  With the first 64, greatest      Lowest release rate
======  =======  =============  ===============================  ===================
6       packet   37             --                               0.571
6       stall    37             56                               0.571
8       packet   37             --                               0.800
8       stall    37             44                               0.798
======  =======  =============  ===============================  ===================

Held to the bound from the first release after the stall, 660 stall cases
at 6 and 72 at 8 of that copy would fail. In runs of stalls of 10, 20 and
30 cycles from each of the first 42 starts on the same copy, no result
over the bound came later than that of the 42nd release after the stall.

6 Fault runs
============

Both fault runs take 96 cases: the packet after 0 to 7 pairs, and stalls of
1 to 4 cycles from cycle 0 to 9, at both grades. ``make
fault-packet_phase_bound`` runs them with the bound at 37 cycles, and every
case must fail by latency. ``make fault-dealer_pace_long`` runs them on a
copy with tests/faults/dealer_pace_long.patch, and every case must fail by
rate. Both did, in about 20 s each.

.. code-block:: text

   CASE FAIL  packet m6 pairs 0: link phase 0, latency 39 (1024 over 37), release rate 0.572, output rate 0.571, 2048 released (2048 after), 2048 output, 1 packets written, missed: latency
   PASS  96 of 96 cases run, 96 failed, 0 not failed by latency, 0 simulation faults
   CASE FAIL  stall m8 length 1 start 0: link phase 5, latency 37 (0 over 42, 37 with the first 64 releases), release rate 0.667, output rate 0.667, 2048 released (2023 after), 2048 output, 0 packets written, missed: rate
   PASS  96 of 96 cases run, 96 failed, 0 not failed by rate, 0 simulation faults

A run of 128 cases with the simulations' time limit at 8 s failed with
"timed out", "no end line" and the count of cases reported (15 and 19 of
60) for each of the two simulations that the limit cut.

7 Outcome
=========

The fault stands. The probe and both fault runs are steps of CI and fail
it until the merger keeps up after a packet and after a stall. The RTL was
not changed.

Not covered: the count and packet checks were not seen to fail, since no
input that breaks them was run; stalls longer than 30 cycles or starting
after the view's first frames, and more than one stall or packet in a view;
packets of more words or to other partitions; the netlists; and the result
data. The stand-in of section 5 leaves 0.001 of margin on the release rate
at 8 multipliers, so a merger that recovers more slowly after a stall can
fail the rate check.
