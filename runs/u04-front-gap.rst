.. ===========================================================================
.. u04-front-gap.rst : front gap sized for its traffic
.. ===========================================================================

=====================================
u04 Front gap sized for its traffic
=====================================

1 Cause
=======

The global route of u02 ends with 136 tracks of overflow on 109 gcell
edges. All but one of them are horizontal edges in the gap between the
channel table's pin edge (y = 195.12 um) and the underside of the middle row
(y = 313.74 um), between x = 576 and 734 um, just east of the table's west
end. East of that end the gap is the only way between the west column and
the front cells, because the table and the middle row block Metal1 to
Metal4. Every track across it is needed: 314 nets cross x = 622 um within
its 118.6 um, mostly the offset and gain, which spreads along the whole
table, its results to the crosstalk filter, and the table's write data.

The overfull edges lie in columns under the TopMetal1 straps (x = 622.24,
660.04, 697.84 and 735.64 um), whose via stacks to the rails close a Metal3
and two Metal5 tracks every 7.56 um, and more in the rows of the Metal5
straps. Those straps take five Metal5 tracks every 15.12 um, but over the
logic they feed no rail: the rails take their vias from TopMetal1, and the
straps join only TopMetal1 and the SRAMs' Metal4 supply pins.

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:19 usage:23 congestion:4
   	bbox = (619.2000, 201.6000) - (626.4000, 208.8000) on Layer -
   [INFO GRT-9011] Tightest area (604.8, 216.0) (633.6, 244.8) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.

The gap's height came from equal cell density in the front and back
regions, and its traffic was not counted. The gap between the bank rows
carries 580 nets across x = 622 um in 449 um, under half its tracks.

2 Fix
=====

The Metal5 straps now lie over the SRAMs alone, in the SRAMs' own grids
(``pdn.tcl``). The middle row is placed as before, unless that leaves the
front gap under 140 um, which holds the gap's 330 nets with the reserves
and the via stacks at about 2.7 tracks per micron and 90% use
(``macro_placement.tcl``). The gap is now 141.30 um, and the middle row
stands at y = 336.42 um. The run was built from synthesis to global route.

.. code-block:: text

   Front region 60869 um2 of cells, back region 201202 um2, front share 0.232, front gap 141.30 um
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (590.4, 201.6) (619.2, 230.4) um: 86% of what detailed routing can fill; 0.0% of the die is above 100%.
   FAIL  utilization          52.0% (target 52%): 583217 um2 of cells over 1120617 um2 of core less macros

3 Figures
=========

The table gives u02 and this run at global route. The u02 settings were
rebuilt in this worktree first and gave the same overflow and slack. The
utilization is the project's floorplan check on the global-routed DEF.

==============================================  ==================  ==================
Item                                            u02                 u04
==============================================  ==================  ==================
Overflow, first global route (tracks/edges)     142 on 113          1 on 1
Overflow after the repairs (tracks/edges)       136 on 109          1 on 1
Overflow in the front gap (tracks)              135                 0
Front gap height (um)                           118.62              141.30
Nets across the front gap at x = 622 um         314                 331
Tightest area                                   98%                 86%
Metal5 capacity after the reserves              350,692             400,061
Setup, slow, global route (ns)                  0.809               0.712
Hold, fast, global route (ns)                   0.150               0.150
Hold cells after the clock tree                 1,976 (14,357 um2)  1,989 (14,450 um2)
Area at global route (um2)                      582,063             583,217
Utilization at global route                     51.94%              52.04% (fails)
==============================================  ==================  ==================

The last overfull edge is vertical, in the 3.84 um margin between the
channel table's east end and the die edge (x = 1389.6 to 1400.16 um, y =
187.2 to 194.4 um). It was there in u02 too. Six of the table's write-data
nets run from the west column along the free Metal5 tracks over the table
and turn up that margin to their registers at the east end of the gap.

The area grew in the setup repair after global routing. Its finishing pass
resized 742 cells and added 322 buffers, although no path missed the
margin. In u02 the same pass was taken back. It also gave a smaller
launching flop to the worst path, an interpolator product
(``g_lane[5].product[29]``), which lost 0.18 ns to 0.684 ns in a timing of
both databases at the slow corner alone.

4 Not checked
=============

Detailed routing, the static drop with the straps off the logic, and
sign-off were not run. The utilization fails, so the run was not kept as
it stands.
