.. ===========================================================================
.. g02-grade-routed.rst : grade partition routed on the corrected outline
.. ===========================================================================

===================================================
g02 Grade partition routed on the corrected outline
===================================================

1 Run
=====

The grade partition was built from synthesis to GDS on the outline of run
g01, 1,470.72 x 1,190.70 um, with every other setting unchanged
(``make partition_m8-finish`` at commit a426c9b, 8 threads). The hand-off
views were then written (``make partition_m8-handoff``), and sign-off's
``slack`` and ``electrical`` checks were run on the finished layout
(``signoff run signoff/dfe_partition_m8.toml --only slack,electrical -j 4``).

2 Result
========

Placement met the period with 0.885 ns to spare, now on the channel table's
read path, and the worst lane multiplier keeps 0.931 ns. Global routing
cleared its first overflow (2,526 tracks on 1,329 edges) in six extra
passes, and detailed routing ended with no violation.

.. code-block:: text

   [INFO GRT-9011] Tightest area (676.8, 201.6) (705.6, 230.4) um: 88% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  utilization          51.5% (target 52%): 649660 um2 of cells over 1261999 um2 of core less macros
   PASS  hold_area            2.35% (under 10%): 2099 hold cells, 15265 um2 of 649660 um2 of standard cells
   PASS  slack        42 of 42 items passed, 67 s
   PASS  electrical   19 of 19 items passed, 67 s
   figures: period_ns=8.474 setup_slack_ns=0.8314 hold_slack_ns=0.088591

The worst setup path at sign-off is the channel table's read into its
capture register (0.831 ns, slow corner). The worst hold end is a shift
path between two interpolator lanes (0.089 ns, fast corner). The SRAM
inputs, repaired to 0.15 ns by the flow, read 0.165 ns at the fast corner on
sign-off's parasitics (``u_calibration_table.g_bank[2].u_bank.u_macro/A_REN``).

3 Figures
=========

The table gives the flow's figures by stage of runs g01 and g02 and
sign-off's on the routed g02 layout. Utilization is the project's own
figure.

==============================================  ============  ============
Item                                            g01           g02
==============================================  ============  ============
Outline (um)                                    1,500.00 x    1,470.72 x
                                                1,213.38      1,190.70
Placed timing, slow (ns)                        +0.716        +0.885
Utilization, placed                             47.2%         49.4%
Hold cells after the tree                       1,668         1,842
Overflow, first global route (tracks)           2,166         2,526
Overflow after the repairs (tracks)             0             0
Setup, slow, global route (ns)                  +0.78         +0.88
Utilization, global route                       48.8%         51.5%
Router violations, final                        not routed    0
Setup, final (ns)                               not routed    +0.93
Utilization, final                              not routed    51.5%
Hold cells, final                               not routed    2,099 (2.35%)
Setup, slow, sign-off (ns)                      not run       +0.831
Hold, fast, sign-off (ns)                       not run       +0.089
==============================================  ============  ============

4 Views
=======

The views for the grade top are written from the routed database. Its
extraction takes the updated kit's rules and each cut layer's resistance
from the technology LEF (``eco/top_parasitics.tcl``), with 1.12 and 0.88
times the typical capacitance at the slow and fast corners, as in run k10.
Each corner's Liberty is written in a session of its own.

===========================================  ==============================
File                                         Contents
===========================================  ==============================
``abstract/dfe_partition.lef``               abstract, 1,470.72 x 1,190.70
``abstract/dfe_partition_{slow,typ,fast}``   Liberty and SPEF of each corner
``final/dfe_partition.{def,gds,v}``          routed layout and netlist
``final/dfe_partition.spef``                 typical parasitics
===========================================  ==============================

The synthesized netlist was proved equal to the RTL at 8 multipliers
(``make partition_m8-equivalence``, verdict EQUIVALENT).

5 Further checks
================

More of sign-off's groups were run on the same layout, each with an output
folder of its own, and the routed netlist's chains were shifted through in
the simulator (``make scan-shift-partition_m8``).

.. code-block:: text

   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  corners      17 of 17 items passed, 124 s
   PASS  routing      6 of 6 items passed, 145 s
   PASS  macros       11 of 11 items passed, 146 s
   PASS  clocks       10 of 10 items passed, 178 s
   PASS  lvs          11 of 11 items passed, 634 s
   PASS  drc          3 of 3 items passed, 1169 s
         note: density was not checked
   SCAN PASS 4 chains of partition, 1317 shift cycles

6 Not run
=========

Sign-off's ``power`` and ``ir`` checks could not run: both take their
activity from the grade top bench's workload on the final netlist, which
fails there as it does on the RTL, since the top still deals at the
6-multiplier pace.

.. code-block:: text

   ERROR power  0 of 1 items passed, 173 s
         error run: the workload test=workload fails on the final netlist: BENCH FAIL: test
         workload: throughput 67.43 M pairs/s is below 94.0

The static drop at the grade feed points is therefore not measured. The
flow's own estimate, with its own sources and activity, reads 2.45% on VDD
and 3.04% on VSS (run u06: 2.13% and 1.82%, where sign-off read 0.051%),
and is no sign-off figure. The function groups (bench, coverage, mutants,
gatesim, rtl), crossings, the constraint groups on the routed layout and the
project groups were not run. The grade top was not built on these views
here.

The failure came from the top's RTL of that branch, which did not yet hold
the dealer's pace and the packed west stream of run b02. On the merged RTL
the whole sign-off of the same layout passed ``power`` (11.08 mW) and
``ir`` (0.037%), with every other group (run g22).
