.. ===========================================================================
.. u06-core-edge-blockage.rst : margin blockage from the core edge, new RTL
.. ===========================================================================

===============================================
u06 Margin blockage from the core edge, new RTL
===============================================

1 Cause
=======

Run u05 ended global routing with no overflow, but its blockage in the east
margin started at each SRAM's own east edge. For banks 0 and 2 it covered
banks 1 and 3 on Metal2 and Metal4, pin edges included, and detailed
routing left 248 shorts at their pins.

The RTL of main changed meanwhile (commit 461769b): the clock gates of
registers with a reset now also open while the reset is asserted. It was
merged before this run. The partition's synthesized netlist grew from
32,139 to 32,318 cells and from 940,830 to 941,751 um2, macros included.

2 Fix
=====

The blockage now lies between the east edge of the core and the east edge
of the die, beside each SRAM that reaches the core edge
(``macro_placement.tcl``). Every other setting is that of u05: the front
gap of at least 140 um and the Metal5 straps over the SRAMs alone (u04),
and the setup repair's finishing pass left out. The run was built from
synthesis of the merged RTL and finished. Sign-off's slack, electrical,
clocks, grid, power and ir checks were run on the finished layout, from
the partition's own configuration with its own output folder.

.. code-block:: text

   Front region 61047 um2 of cells, back region 201469 um2, front share 0.233, front gap 141.30 um
   [INFO GRT-9011] Tightest area (360.0, 590.4) (388.8, 619.2) um: 89% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  utilization          51.9% (target 52%): 581947 um2 of cells over 1120617 um2 of core less macros
   PASS  hold_area            2.85% (under 10%): 2278 hold cells, 16600 um2 of 581947 um2 of standard cells
   PASS  slack        42 of 42 items passed, 104 s
   PASS  ir           2 of 2 items passed, 248 s
   figures: power_mw=10.188 period_ns=8.474 setup_slack_ns=0.80537 hold_slack_ns=0.1081

Global routing printed no overflow line at all, neither after the first
route nor after the repairs. No net runs over the channel table, and 332
nets cross the front gap at x = 622 um. The tightest area now lies in the
west column.

3 Figures
=========

The table gives u02 and this run. The final figures are the flow's report
on the finished layout, the project's checks on its DEF and sign-off's
checks named above. The static drop estimate is the flow's own.

==============================================  ==================  ==================
Item                                            u02                 u06
==============================================  ==================  ==================
RTL                                             d0dcac3             461769b
Overflow, first global route (tracks/edges)     142 on 113          0
Overflow after the repairs (tracks/edges)       136 on 109          0
Front gap height (um)                           118.62              141.30
Setup, slow, global route (ns)                  0.809               0.770
Hold, fast, global route (ns)                   0.150               0.150
Area at global route (um2)                      582,063             581,833
Router violations, first pass and final         222, 0              199, 0
Setup, final (ns)                               0.90                0.83
Hold, final (ns)                                0.19                0.19
Area, final (um2)                               582,139             581,947
Utilization, final                              51.95%              51.93%
Hold cells, final                               2,216 (2.77%)       2,278 (2.85%)
Static drop estimate, VDD / VSS (%)             2.71 / 2.52         2.13 / 1.82
Setup, slow, sign-off (ns)                      0.805               0.805
Hold, fast, sign-off (ns)                       0.097               0.108
Hold, slow, sign-off (ns)                       0.283               0.318
Clock skew, sign-off (ns)                       0.213               0.177
Static drop, sign-off (%)                       0.053               0.051
==============================================  ==================  ==================

The layout keeps 773 um2 below the utilization limit of 582,720 um2. That
margin rests on placement: u05, with the old RTL and the same settings but
for the blockage, kept 103 um2, and the new RTL adds 921 um2 at synthesis,
more than the 581 um2 that u02 kept.

4 Not checked
=============

Of sign-off, only the six checks above were run. The routing, antenna,
DRC, LVS, equivalence and RTL checks, the hand-off and the top on the new
partition views were not run, and the kit-update ECO was not applied to
this layout. The u02 settings were not built on the new RTL, so its effect
on utilization alone was not measured.
