.. ===========================================================================
.. signoff-partition.rst : sign-off of the routed partition (run p11)
.. ===========================================================================

=====================================
Sign-off of dfe_partition
=====================================

1 Verdict
=========

The whole sign-off run on the layout of run p11 ended open, with 28 checks
passed and two on the pending list.

.. code-block:: text

   SIGNOFF OPEN dfe_partition (not signed off): 28 passed; open: gatesim, record; not applicable: frozen, rebuilt, levels, goals
   figures: bench_mpairs_per_s=67.43 bench_max_latency_cycles=38 synth_cells=32134 cell_area_um2=5.9418e+05
            power_mw=11.056 period_ns=8.474 setup_slack_ns=0.8223 hold_slack_ns=0.067543

2 Timing
========

Worst slack by mode and corner, with sign-off's own extraction (slow corner
with maximum RC, fast with minimum RC), is given below in ns.

==========  ================  ==========  ==========
Mode        Corner            Setup       Hold
==========  ================  ==========  ==========
func        slow 1.08 V 125C  0.822       0.366
func        typ 1.20 V 25C    2.167       0.178
func        fast 1.32 V -40C  2.808       0.068
shift       slow 1.08 V 125C  22.735      0.366
shift       typ 1.20 V 25C    23.893      0.178
shift       fast 1.32 V -40C  24.534      0.068
==========  ================  ==========  ==========

Clock skew is 0.136 ns. Slack, electrical, clocks, sdc, constrained and
exceptions pass.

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
Static IR drop                0.047% (0.57 mV) at 11.06 mW, limit 2.0%
Cells placed (no fill)        38,836, standard-cell area 594,178 um2
Utilization                   53.0% (sign-off's figure, macros counted,
                              66.9%)
============================  ==========================================

The IR drop is fed only at the 342 VDD and 361 VSS points where the top's
TopMetal2 straps cross the partition's TopMetal1 straps, for the partition
in its north-west place (R0). Power comes from the top testbench's workload
through the first partition.

4 Open items
============

Gate-level simulation fails in all 18 runs on the synthesized and the
routed netlist, at 4 ns, on the top's credit assertion in the west
collector. Its check is enabled by the synchronized core reset, which starts
high from sign-off's random or all-ones start before the pin reset reaches
it. The fault is in the top's checks, not in the partition's netlist, and
the RTL runs pass. The record check waits for a run with ``--record`` once
gatesim passes. Density and the SRAMs' insides were not checked by DRC.
