.. ===========================================================================
.. t14-strip-pair-topmetal1.rst : middle strap pair and full TopMetal1
.. ===========================================================================

===============================================
t14 Middle strap pair and full TopMetal1 tracks
===============================================

1 Cause
=======

Run t13 showed that the via stacks under the TopMetal1 straps close a
fifth of the west strip's vertical tracks, and that a single pair at the
strip's edge feeds the rails from one end. A second cost lies in the
TopMetal1 reserve. A gcell of the global route is 7.2 um wide and holds
three TopMetal1 tracks at 2.28 um, so the reserve of 0.15 rounds to a whole
track and leaves two. The layer kept 32,328 of its 52,658 units of
capacity, 38.6% less, where 15% was meant. TopMetal1 has no cell pins and
carries only long wires.

2 Change
========

The strip's single pair stands in the middle of the strip, so that no
cell of a row lies more than 98 um from it. The hook before global routing
sets the TopMetal1 reserve to 0, and the placer keeps the reserves of the
floorplan, which t12 showed to place better. The hook then places the
partition-edge diodes as before.

3 Figures
=========

The global-route slacks are read as in t12. The final ones are the flow's
report on the routed layout, and the drop is the flow's static estimate at
the slow corner. It reads 0.19% on t11, where sign-off read 0.11% on t10.

============================================  ============  ============  ================
Item                                          t11           t14           t14, 3 seeds
============================================  ============  ============  ================
Overflow, first global route (tracks/edges)   3,165/2,267   800/759       224 to 844
Overflow, after the repairs (tracks/edges)    3,369/2,444   263/243       221 to 263
Setup slack at global route, slow (ns)        +1.332        +1.234        +0.950 to +1.250
Hold slack at global route, fast (ns)         +0.038        +0.054        +0.053 to +0.061
Router violations, first pass and final       670, 0        524, 0
Setup slack, final (ns)                       +1.460        +1.309
Hold slack, final (ns)                        +0.053        -0.00001
Static drop estimate, VDD / VSS (%)           0.19 / 0.16   0.60 / 0.52
Standard-cell area, final (um2)               610,484       614,706
============================================  ============  ============  ================

The remaining overflow lies in the strip between 1,000 and 1,300 um and in
the east column. On the same placement, the TopMetal1 reserve of 0.15 left
592 tracks at the first global route and 384 after the repairs. Two pairs
in the strip, which keep the drop near that of t11, left 1,532 and 1,307.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          181187         51897           28.64%             0 /  4 / 556
   Metal4          443980        102204           23.02%             0 /  2 / 232
   TopMetal1        56642          8722           15.40%             0 /  0 /  0

The final hold miss of 10 fs is on the path from ``scan_in[1]`` to the first
register of chain 1 in the scatter estimator, at the fast corner. The flow
times it with the scan enable free, and sign-off times scan inputs in shift
mode only. The project's floorplan check passed on the routed DEF (keep-out,
pins, layers, chains). Sign-off was not run on t14, so the drop and the hold
slack still need its figures. The overflow is not zero. On the same
placement, a Metal4 reserve of 0.05 would leave 59 tracks, and a Metal2
reserve of 0.6 would leave 583, but neither was adopted.
