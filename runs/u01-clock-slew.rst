.. ===========================================================================
.. u01-clock-slew.rst : slew aim of the partition's clock tree
.. ===========================================================================

=====================================
u01 Clock-tree slew aim
=====================================

1 Cause
=======

The partition built with the settings of run p11 reached 594,102 um2 of
standard cells at global route, 53.0% of the core less the macro footprints.
The specification's 52% allows 582,720 um2, so 11,382 um2 had to go. The
cells of that global-route database are grouped below by the step that
added them.

=============================================  =======  ============
Origin                                         Cells    Area (um2)
=============================================  =======  ============
Synthesized logic, as sized by the repairs     26,251   252,741
Scan flip-flops                                4,119    261,678
Clock gates                                    122      3,763
Tie cells                                      1,167    8,470
Port and scan-port buffers                     136      1,034
Slew, load and fanout repair after placement   2,267    19,053
Setup repair at the floorplan                  1,199    8,051
Logic rebuilt by the repair after the tree     297      2,900
Clock tree                                     930      17,528
Hold buffers                                   2,330    18,872
Antenna diodes                                 4        22
Total                                          38,822   594,102
=============================================  =======  ============

The scan swap alone added 59,900 um2 (201,821 to 261,678 um2 of flops), and
the clock tree and the hold buffers together 36,400 um2. The specification's
estimate of 543,000 um2 stops at placement, where this build read
558,726 um2.

The clock tree held 930 buffers for 4,246 clock pins, with 427 eight-fold and
33 sixteen-fold buffers, 10,072 and 1,497 um2 of them. Its leaves aimed at
the libraries' own slew of 84 ps at the slow corner, while sign-off's limit
on clock-pin slew is 0.15 ns at typical. The worst clock pin of the
reference read 130.6 ps at slow and 100.7 ps at typical, at a clock gate.

2 Fix
=====

The tree's slew aim at the register clock pins was set to 0.15 ns at the
slow corner (``CTS_ARGS`` in the partition's settings). The run started from
the placed database of the p11 settings and ran the clock tree, its repair
and global route, with nothing else changed. The leaves became two- and
four-fold inverters, and the tree fell to 10,339 um2.

Two other ways to the same aim were tried and not kept. A tree of buffers
alone at the same aim gave 586,122 um2 (52.3%). A clock-path transition
limit of 0.15 ns in the constraints made the tree aim at 115 ps and keep
buffers, which gave 587,630 um2 (52.4%).

.. code-block:: text

   FAIL  utilization  52.0% (target 52%): 583012 um2 of cells over 1120617 um2 of core less macros
   [INFO FLW-0014] Hold cells: 1858, 15245 um2, 2.63% of 580140 um2 of cells.

3 Figures
=========

The table compares the two builds at global route. Slacks are from the
flow's global-route parasitics, setup at the slow corner and hold at the
fast one, with the hold margin of 0.15 ns unchanged.

==============================  ================  ================
Item                            p11 settings      u01
==============================  ================  ================
Clock tree (cells, um2)         930, 17,528       953, 10,339
Hold buffers (cells, um2)       2,330, 18,872     2,106, 17,086
Repair buffers after placement  2,267, 19,053     2,022, 17,590
Standard-cell area (um2)        594,102           583,012
Utilization                     53.0%             52.03%
Worst setup slack, slow (ns)    0.884             0.816
Worst hold slack, fast (ns)     0.149             0.143
Clock-pin slew, slow / typ      130.6 / 100.7 ps  141.7 / 96.8 ps
Overflow (tracks on edges)      139 on 109        122 on 104
==============================  ================  ================

Hold needed 224 fewer buffers, most likely because the slower clock edges
lengthen the flops' clock-to-output delay, since the tree's own skew rose
from 177 to 199 ps. The build stayed 292 um2 over the specification's 52%,
so run u02 goes on from it.

4 Not checked
=============

This build was not routed. The clock-pin slews above come from the flow's
global-route estimate at each corner, not from sign-off.
