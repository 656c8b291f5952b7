.. ===========================================================================
.. u05-east-margin.rst : east margin closed, repair finish left out
.. ===========================================================================

==============================================
u05 East margin closed, repair finish left out
==============================================

1 Cause
=======

Run u04 cleared the front gap but left two faults. One vertical gcell edge
stayed overfull in the 3.84 um margin between the channel table and the
east edge of the die, as in u02. The route guides show six of the table's
write-data nets (``sram_write_data[47]`` to ``[61]``) leaving the west
column on Metal5, running over the whole table, where Metal5 is free, and
turning up the margin to their registers at the east end of the gap. The
SRAM rows lie against the east side of the core, so that margin is the
only way onto the Metal5 tracks over a row from the east, and its Metal4
holds six wires.

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:_1532_ net:_1533_ net:_1538_ net:_1541_ net:_1543_ net:_1546_
   	bbox = (1389.6000, 187.2000) - (1400.1600, 194.4000) on Layer -

The other fault was the area. The finishing pass of the setup repair after
global routing resized 742 cells and added 322 buffers with every path
meeting its margin, which took the area 497 um2 past the 52% limit.

2 Fix
=====

The floorplan puts routing blockages on Metal2 and Metal4 beside each SRAM
as far as the east edge of the die (``macro_placement.tcl``), and the
partition's settings leave out the repair's finishing pass
(``SKIP_LAST_GASP = 1`` in ``config.mk``). The run was built from synthesis
and finished.

.. code-block:: text

   [INFO GRT-9011] Tightest area (187.2, 662.4) (216.0, 691.2) um: 86% of what detailed routing can fill; 0.0% of the die is above 100%.
   [WARNING DRT-9934] 376 pins can be entered only through a routing blockage or too near one (first: u_calibration_table.g_bank\[1\].u_bank.u_macro/A_DOUT[0]).
   Violations left: 248 Short on Metal2.
     8 at ( 1268.28 527.56 ) - ( 1285.40 527.76 ): an obstruction takes the tracks
   PASS  utilization          52.0% (target 52%): 582617 um2 of cells over 1120617 um2 of core less macros

Global routing ended with no overflow. Detailed routing did not end clean:
the blockage of each SRAM ran from its own east edge, so for banks 0 and 2
it covered banks 1 and 3 whole, pin edges included. The 248 shorts are
wires into those two banks' pins. The blockage must start at the east edge
of the core.

3 Figures
=========

The table gives u02, u04 and this run. The final figures are the flow's
report on the finished layout (worst setup path at the slow corner, worst
hold path at the fast corner) and its static drop estimate, which read
0.053% for u02 at sign-off.

==============================================  ==================  ==================  ==================
Item                                            u02                 u04                 u05
==============================================  ==================  ==================  ==================
Overflow, first global route (tracks/edges)     142 on 113          1 on 1              0
Overflow after the repairs (tracks/edges)       136 on 109          1 on 1              0
Setup, slow, global route (ns)                  0.809               0.712               0.896
Hold, fast, global route (ns)                   0.150               0.150               0.150
Hold cells after the clock tree                 1,976 (14,357 um2)  1,989 (14,450 um2)  1,782 (12,958 um2)
Area at global route (um2)                      582,063             583,217             582,519
Router violations, final                        0                   not routed          248
Setup, final (ns)                               0.90                not routed          0.93
Hold, final (ns)                                0.19                not routed          0.22
Area, final (um2)                               582,139             not routed          582,617
Utilization, final                              51.95%              52.04% (at grt)     51.99%
Static drop estimate, VDD / VSS (%)             2.71 / 2.52         not routed          2.04 / 2.14
==============================================  ==================  ==================  ==================

With the finishing pass left out, the setup repair after global routing
resized 526 cells and added no buffer. The layout keeps 103 um2 below the
utilization limit.

4 Not checked
=============

Sign-off was not run, since the layout has router violations. The RTL of
main with the opened clock gates was not yet merged.
