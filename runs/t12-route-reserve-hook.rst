.. ===========================================================================
.. t12-route-reserve-hook.rst : route reserves set only before global route
.. ===========================================================================

===============================================
t12 Route reserves set only before global route
===============================================

1 Cause
=======

The top of run t11 reached detailed routing with 3,165 tracks of overflow
on 2,267 gcell edges at the first global route, and 3,369 tracks on 2,444
edges after the repairs of that stage. Detailed routing still ended with no
violation. The congestion report places 3,145 of the 3,165 tracks on
vertical gcell edges of the west strip, between 900 and 1,500 um of height,
where the strip's traffic converges on the mouth of the horizontal channel
and on the pin edges of partitions 0 and 2. The east column holds 15 tracks.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          174547         52536           30.10%             0 /  6 / 2050
   Metal4          429704        102239           23.79%             0 /  2 / 425
   TopMetal1        32328          7376           22.82%             0 /  1 / 685

Every overfull edge still had tracks free outside the reserves, but the
tightest area of the strip, at (129.6, 1195.2) um, needed 111% of the
tracks that detailed routing can fill.

2 Change
========

The layer reserves (0.65 on Metal2, 0.5 on Metal3, 0.15 above) are set at
the floorplan, where the routability-driven placer reads them too. This run
set only the routing layers at the floorplan and the reserves in the hook
before global routing, so that the placer would judge congestion on the
full tracks and not swell the strip's cells.

3 Figures
=========

The slacks below are read on the global-routed database with the flow's
wire estimates, slow corner for setup and fast corner for hold.

============================================  ============  ============
Item                                          t11           t12
============================================  ============  ============
Overflow, first global route (tracks/edges)   3,165/2,267   3,921/3,077
Overflow, after the repairs (tracks/edges)    3,369/2,444   3,771/2,601
Overflow in the west strip (tracks)           3,150         3,820
Setup slack, slow (ns)                        +1.332        +1.475
Hold slack, fast (ns)                         +0.038        +0.059
Standard-cell area (um2)                      610,484       611,593
============================================  ============  ============

The placer's own congestion estimate changed by under 1%, and the overflow
rose by a quarter, so the change was dropped. Placed without the reserves,
the strip's cells packed closer to the channel mouth. Detailed routing and
sign-off were not run on t12.
