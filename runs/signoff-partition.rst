.. ===========================================================================
.. signoff-partition.rst : sign-off of the routed partition
.. ===========================================================================

=====================================
Sign-off of dfe_partition
=====================================

1 Verdict
=========

The whole sign-off run of run r02 (``make -j 3 signoff`` on a clean clone
of commit 53c29bc) on the partition built with the settings of run u06
ended in SIGNOFF PASS, with 30 checks passed and four not applicable. Lock
is not applicable in a clone outside the project's folder; ``signoff run
--only lock`` passed in the project's folder. Earlier runs are recorded in
the run records that name them (u02, r01).

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 151 s
   PASS  gatesim      18 of 18 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  ir           2 of 2 items passed, 747 s
   PASS  lvs          11 of 11 items passed, 852 s
   PASS  drc          3 of 3 items passed, 1957 s
   PASS  faults       19 of 19 items passed, 25 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dfe_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels
   figures: bench_mpairs_per_s=67.43 bench_max_latency_cycles=38 synth_cells=32313 cell_area_um2=5.8195e+05
            wire_length_um=1.6598e+06 power_mw=10.188 period_ns=8.474 setup_slack_ns=0.80537 hold_slack_ns=0.1081

The partition bench on the partition's own bus counts for coverage and
mutants (99.5% of lines, 99.6% of branches, 28 of 30 and 19 of 20 mutants).
By the top's bench alone, which binds at a release, the figures are 99.2%
of lines and 86.7% of mutants.

2 Timing
========

Worst slack by mode and corner, with sign-off's own extraction (slow corner
with maximum RC, fast with minimum RC), is given below in ns.

==========  ================  ==========  ==========
Mode        Corner            Setup       Hold
==========  ================  ==========  ==========
func        slow 1.08 V 125C  0.805       0.318
func        typ 1.20 V 25C    2.173       0.204
func        fast 1.32 V -40C  2.847       0.108
shift       slow 1.08 V 125C  22.690      0.318
shift       typ 1.20 V 25C    23.899      0.204
shift       fast 1.32 V -40C  24.573      0.108
==========  ================  ==========  ==========

Clock latency at the slow corner is 1.561 ns, clock skew 0.177 ns and port
register skew 0.085 ns.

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
Static IR drop                0.051% (0.615 mV) at 10.19 mW, limit 2.0%
Cells placed (no fill)        38,533, standard-cell area 581,947 um2
Utilization                   51.9% by the project's definition (own
                              check); sign-off's figure, which counts the
                              macros, is 66.1%
============================  ==========================================

The IR drop is fed only at the points where the top's TopMetal2 straps
cross the partition's TopMetal1 straps, for the partition in its north-west
place (R0). Power comes from the top testbench's workload through the first
partition.
