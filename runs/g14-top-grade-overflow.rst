.. ===========================================================================
.. g14-top-grade-overflow.rst : grade top, sparser straps in the west strip
.. ===========================================================================

===================================================
g14 Grade top with sparser straps in the west strip
===================================================

1 Cause
=======

The grade top was rebuilt from synthesis on commit 5dfb522 with 8 threads.
Its global route ended as in run g13, with 89 gcell edges over the adjusted
capacity after the repairs. The congestion report of that stage holds 88
entries: 66 vertical ones in the west strip between 1,166 and 1,318 um, 21
horizontal ones along the horizontal channel and one vertical one in it.
Metal2 carries 63 of the 105 congested edges of the final report.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          204903         55544           27.11%             0 /  3 / 63
   [INFO GRT-9011] Tightest area (115.2, 1281.6) (144.0, 1310.4) um: 97% of what detailed routing can fill

The nets on the strip's edges are mostly internal to the two units at the
channel's mouth. Of 568 nets, 199 join only collector cells and their
buffers, 175 only dealer cells, and 69 run from partitions 0 and 2 into the
collector. The capacity of an edge in the strip is 19 tracks, but 11 or 12
in the gcell columns under the six TopMetal1 straps (25.28 to 175.28 um),
where each strap's via stacks close Metal2 to Metal5. A third of the strip's
edges (21 of 66) lie in those columns.

2 Change
========

The floorplan's grid script took a step for the strip's straps alone, kept
to an even count, and the grade set it to 60 um. The strip then has one
strap of each net (70.28 and 130.28 um), each net's rails are fed every
120 um of the strip's 197 um, and four of its six strap columns regain
their vertical tracks. The rest of the grid is unchanged. The layout was
rebuilt from the power grid to global route on the same floorplan.

3 Figures
=========

The table compares both builds at global route, slow corner for setup and
fast corner for hold, read from the flow's global-route log and report.

=================================================  ============  ============
Item                                               Six straps    Two straps
=================================================  ============  ============
Edges over the adjusted capacity, first pass       99            123
Edges over the adjusted capacity, after repairs    89            70
Congestion report entries, strip / channel         66 / 22       18 / 47
Congested edges, Metal2 / Metal3 / Metal5          63 / 19 / 7   23 / 52 / 47
Tightest gcells, share of routable capacity        97%           95%
Worst setup slack, slow (ns)                       +1.11         +1.13
Worst hold slack, fast (ns)                        +0.10         +0.10
Slew, capacitance and fanout violators             0             0
Wire length (um)                                   2,900,114     2,943,212
=================================================  ============  ============

The strip's vertical entries fell from 66 to 18, so the straps' via stacks
were the larger share of the shortfall there. The horizontal channel went
the other way, from 21 to 45 horizontal entries on Metal3 and Metal5, from
497 um to the channel's east mouth. The channel's grid and rows are unchanged, so this comes
from the placement that the new grid set off, and it was not traced further.

4 Result
========

The change was not adopted. It moves the hot spot from the strip into the
channel rather than removing it, and the gain of 19 edges was not carried
through detailed routing and sign-off. The grade's settings and the routed
layout of runs g13 and g22 are unchanged, and 89 edges stay the figure of
record for the grade top's global route.

5 Not run
=========

Detailed routing, the finish stage and ``signoff run --only
slack,electrical`` were not run on the two-strap layout, so its static drop
and grid check are unmeasured. The released top was not rebuilt, since no
script change was committed. Only one placement was made of each version,
and the spread from placement alone was not measured.
