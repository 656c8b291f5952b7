.. ===========================================================================
.. u03-synthesis-effort.rst : synthesis at high effort for area
.. ===========================================================================

=====================================
u03 Synthesis at high effort
=====================================

1 Cause
=======

Run u02 keeps the partition 780 um2 below the specification's 52%, about
0.07% of the free core. The synthesized netlist meets the clock by 0.15 ns
by the synthesis's own estimate of the layout, while the routed partition
keeps 0.8 ns, so the logic was mapped faster and larger than the layout
needs. Synthesis at its higher effort searches longer for a smaller netlist
at the same clock.

2 Fix
=====

The synthesis script's effort was raised from medium to high, on the frozen
RTL, and the partition was built from synthesis to global route with the
settings of u02. A second build used the settings of u01.

.. code-block:: text

   PASS  utilization  51.8% (target 52%): 580046 um2 of cells over 1120617 um2 of core less macros
   [INFO FLW-0014] Hold cells: 1979, 14365 um2, 2.48% of 576754 um2 of cells.

3 Figures
=========

The table compares the build of u02 with this one at global route.

==============================  ==================  ==================
Item                            u02                 u03
==============================  ==================  ==================
Synthesized cells               32,139              31,696
Synthesized standard cells      471,848 um2         467,850 um2
Logic after the repairs         255,794 um2         248,603 um2
Clock tree                      953 (10,339 um2)    868 (13,056 um2)
Hold buffers                    2,216 (16,154 um2)  2,171 (15,761 um2)
Area at global route (um2)      582,063             580,046
Utilization at global route     51.94%              51.76%
Setup, slow, global route (ns)  0.809               0.796
Hold, fast, global route (ns)   0.150               0.150
Overflow (tracks on edges)      136 on 109          163 on 133
==============================  ==================  ==================

The smaller logic was partly taken back by a larger clock tree and more
repair cells. The build with the settings of u01 reached 580,606 um2
(51.8%), with an overflow of 155 tracks on 125 edges. Both placements of
the new netlist crowd the global route more than every placement of the
old one (116 to 139 tracks), so the change was not kept. It would also need
the equivalence proofs of the new netlist.

4 Other settings tried
======================

Further settings were tried on the database of u01, or from the floorplan
on, with the area given against u01. Recovery gives the setup slack above a
margin to area and power, and 0.5 ns is the reserve that run k01 set for the
kit update. None was kept.

=======================================  ==========  =================================
Setting                                  Area (um2)  Result
=======================================  ==========  =================================
Recovery after global route, 0.3 ns      -4,463      setup slack 0.42 ns, under 0.5 ns
Recovery after global route, 0.5 ns      0           nothing changed
Synthesis buffers removed, not repaired  +3,801      586,813 um2 (52.4%)
Synthesis goal of area, medium effort    -633        at synthesis, not built further
=======================================  ==========  =================================

The flow's own power recovery (``RECOVER_POWER``) stops at its power report
with two corners loaded, so the recovery was run by hand on the saved
database. Delay cells for hold were not tried, because the kit update bans
them and the ECO would put back buffers in their place. The 651 tie cells
that each hold one SRAM pin (4,727 um2) were left, because sharing them
would add wires along the SRAM pin edges, where the routing is most crowded.

5 Not checked
=============

Neither build was routed, and the equivalence of the new netlist was not
proved.
