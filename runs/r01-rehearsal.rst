.. ===========================================================================
.. r01-rehearsal.rst : first sign-off of every level from a clean clone
.. ===========================================================================

=====================================================
r01 Sign-off of every level from a clean clone
=====================================================

1 Run
=====

The first ``make -j 3 signoff`` on a clean clone (commit 8d2d1ac) stopped
at once: under ``-j`` the flow's synthesis and layout were started side by
side, and the layout found no netlist. The level targets now run synthesis
in a call of their own (commit 8d04a1a), and the kit update is written once
before both ECOs.

The run was repeated on a clean clone of commit 1582848. The partition,
its views, the top, both ECOs and the ECO partition's views were built by
the graph, and the partition's whole sign-off ended in SIGNOFF PASS. The
frozen top and both ECOs had moved against ``runs/signoff.csv`` (the top by
run t15, the ECOs by runs k09 and e02), so their figures had to be recorded
again, which needs a run of its own. The graph was stopped there, and the
three configurations were run whole with ``--record`` in the same clone.
The own checks of the frozen layouts and the ECO's scan shift, flat timing
and gate-level runs were run there too. ``.ci/run`` ran on a second clean
clone of 1582848 with an empty HOME.

.. code-block:: text

   dfe_partition      PASS  drc          3 of 3 items passed, 2271 s
                      PASS  record       17 of 17 items passed, 0 s
                      SIGNOFF PASS dfe_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels
   dfe_top            PASS  gatesim      18 of 18 items passed, 1228 s
                      PASS  levels       1 of 1 items passed, 0 s
                      N/A   record       16 figures were written to runs/signoff.csv, not compared
                      SIGNOFF PASS dfe_top: 30 passed; not applicable: lock, frozen, rebuilt, record
   dfe_partition_eco  PASS  frozen       5 of 5 items passed, 207 s
                      SIGNOFF PASS dfe_partition_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   dfe_top_eco        ERROR size         0 of 1 items passed, 0 s   (first run, see e02)
                      PASS  levels       1 of 1 items passed, 0 s
                      SIGNOFF PASS dfe_top_eco: 31 passed; not applicable: lock, rebuilt, record
   CI                 20 passed, 0 failed (883 s)

Lock is not applicable in a clone outside the project's own folder, which
has no locked limits beside it. ``signoff run --only lock`` passed for all
four configurations in the project's folder.

The whole runs with ``--release`` of the partition and of the frozen top,
on the same layouts and with the newly recorded figures, ended in SIGNOFF
PASS as well (30 and 31 checks passed).

2 Own checks
============

``make frozen-checks`` passed every item on the frozen layouts:

.. code-block:: text

   PASS  utilization          51.9% (target 52%): 581947 um2 of cells over 1120617 um2 of core less macros
   PASS  channels             horizontal-west 39.90, horizontal-east 39.90, vertical-north 39.84, vertical-south 39.84 um (0 to 40.0 um)
   PASS  keepout_wires        no signal wire in the keep-out
   PASS  hold_area            2.85% (under 10%): 2278 hold cells, 16600 um2 of 581947 um2 of standard cells
   PASS  hold_area            0.13% (under 10%): 105 hold cells, 767 um2 of 609303 um2 of standard cells
   PASS  sum_VDD              0.1556% over both levels, at most 3.0%
   SCAN PASS 4 chains of partition, 1286 shift cycles
   SCAN PASS 20 chains of top, 2499 shift cycles
   XCHECK PASS control state known over 19721 core cycles after reset
   LATENCY PASS (39 cycles from the FIFO read, bound 42)
   func slow   PASS  setup +0.828 ns   PASS  hold +0.270 ns
   func fast   PASS  setup +3.070 ns   PASS  hold +0.084 ns
   shift slow  PASS  setup +6.445 ns   PASS  hold +0.270 ns
   shift fast  PASS  setup +7.675 ns   PASS  hold +0.084 ns
   GATESIM PASS every run on build/top/final/dfe_top.v build/partition/final/dfe_partition.v

On the ECO layouts the identity of both levels passed, and both of its
faults failed as they must. Utilization read 58.9%, against 52%, which
stands in ``signoff/pending``.

.. code-block:: text

   ECO identity of the partition: 0 failed
   PASS  banned               0 instances of the 7 banned cells in the ECO (9121 frozen)
   ECO identity of the top: 0 failed
   PASS  banned               0 instances of the 7 banned cells in the ECO (4818 frozen)
   FAIL  macro   u_calibration_table.g_bank\[0\].u_bank.u_macro: ... at (563.040 954.000) N, ECO ... at (563.520 954.000) N
   FAIL  pins    1 of 140 pins differ in layer, shape, location or orientation: bus_data[0]
   FAIL  utilization          58.9% (target 52%): 660100 um2 of cells over 1120617 um2 of core less macros
   SCAN PASS 4 chains of partition, 1286 shift cycles
   SCAN PASS 20 chains of top, 2499 shift cycles
   func slow   PASS  setup +0.095 ns   PASS  hold +0.277 ns
   func fast   PASS  setup +3.101 ns   PASS  hold +0.083 ns
   shift slow  PASS  setup +6.144 ns   PASS  hold +0.277 ns
   shift fast  PASS  setup +7.615 ns   PASS  hold +0.083 ns
   GATESIM PASS every run on build/top_eco/dfe_top.v build/partition_eco/dfe_partition.v

``make handoff`` built every view from the ECO databases, and each
stand-alone SDC timed as the project's constraints.

3 Changes that followed
=======================

- The recorded figures of the top and both ECOs, from these runs, were
  committed in ``runs/signoff.csv``.
- The partition bench (run v01, section 6) and the identity check's two
  faults were added to the partition configurations.
- The ECO's own checks now print an item that stands in
  ``signoff/pending`` as open, so that ``make signoff`` goes on to the
  rest, and fail on any other.
- Each sign-off run of the graph has its own core count.
- The graph builds the top ECO's reference netlist (``make
  top-eco-synth``) after the ECO.

Run r02 repeats ``make -j 3 signoff`` on a clean clone with these changes.
