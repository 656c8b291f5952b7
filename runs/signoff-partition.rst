.. ===========================================================================
.. signoff-partition.rst : sign-off of the routed partition (run u02)
.. ===========================================================================

=====================================
Sign-off of dfe_partition
=====================================

1 Verdict
=========

The whole sign-off run on the layout of run u02 (built from commit 87aae44)
ended in SIGNOFF PASS, with 30 checks passed and four not applicable.

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  faults       19 of 19 items passed, 96 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dfe_partition: 30 passed; not applicable: frozen, rebuilt, levels, goals
   figures: bench_mpairs_per_s=67.43 bench_max_latency_cycles=38 synth_cells=32134 cell_area_um2=5.8214e+05
            power_mw=10.185 period_ns=8.474 setup_slack_ns=0.80542 hold_slack_ns=0.096701

The run before it on the same layout failed only its faults check: the
kit-check fault's command found no kit update in the clean copy. The check
now writes a missing update first. That run recorded the figures in
runs/signoff.csv, which this run compared within 2%.

2 Timing
========

Worst slack by mode and corner, with sign-off's own extraction (slow corner
with maximum RC, fast with minimum RC), is given below in ns.

==========  ================  ==========  ==========
Mode        Corner            Setup       Hold
==========  ================  ==========  ==========
func        slow 1.08 V 125C  0.805       0.283
func        typ 1.20 V 25C    2.192       0.165
func        fast 1.32 V -40C  2.858       0.097
shift       slow 1.08 V 125C  22.715      0.283
shift       typ 1.20 V 25C    23.918      0.165
shift       fast 1.32 V -40C  24.584      0.097
==========  ================  ==========  ==========

Clock latency at the slow corner is 1.517 ns, clock skew 0.213 ns and port
register skew 0.089 ns.

3 Layout
========

The layout results are listed in the following table.

============================  ==========================================
Check                         Result
============================  ==========================================
DRC (kit deck)                0 violations, SRAMs as black boxes, density
                              not checked
LVS                           clean, SRAMs as black boxes
Router check, antennas        pass
Static IR drop                0.053% (0.63 mV) at 10.18 mW, limit 2.0%
Cells placed (no fill)        38,362, standard-cell area 582,139 um2
Utilization                   51.9% by the project's definition (own
                              check); sign-off's figure, which counts the
                              macros, is 66.1%
============================  ==========================================

The IR drop is fed only at the points where the top's TopMetal2 straps
cross the partition's TopMetal1 straps, for the partition in its north-west
place (R0). Power comes from the top testbench's workload through the first
partition.
