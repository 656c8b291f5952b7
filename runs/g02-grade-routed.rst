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

5 Not run
=========

Of sign-off, only ``slack`` and ``electrical`` were run. The whole
configuration (equivalence of the routed netlist, gate-level simulation,
clocks, grid, IR drop, DRC, LVS and the rest) was not run on this layout,
and the grade top was not built on these views here.
