.. ===========================================================================
.. g12-top-grade-first-layout.rst : grade die placed and routed, released RTL
.. ===========================================================================

===============================================
g12 First layout of the grade die
===============================================

1 Run
=====

The grade top was placed on the plan's outline with the top's RTL of
release 1.0.1, first on trial views of the grade partition (1,500.00 x
1,213.38 um, written from its placed database) and then on its routed
views, whose outline the partition's run g01 had corrected to 1,470.72 x
1,190.70 um. Both dies follow from the abstract's size by the released
rules, without a change of the top's settings.

==========================  =====================  =====================
Item                        Planned outline        Corrected outline
==========================  =====================  =====================
Partition (um)              1,500.00 x 1,213.38    1,470.72 x 1,190.70
Die (um)                    4,052.16 x 2,532.60    3,979.68 x 2,487.30
Keep-out west edge (um)     3,241.44               3,183.36
Gap to partition 1 (um)     1.92                   2.40
Partition views             trial, placed          routed (commit 248abfb)
==========================  =====================  =====================

The floorplan check (``make floorplan-top_m8``) passed every item on both
placements: the aspect, the four places and orientations, channels of
39.90 and 39.84 um, the keep-out with its blockages, 134 pins on their
edges, the routing layers and the 20 scan chains.

2 Unfed rail under the keep-out
===============================

The first finish on the corrected die stopped in the flow's final report:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 207 cell and 0 block pins.
     The largest: (3185.280, 1859.760) - (3976.800, 1863.760) um, 207 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The row below the keep-out has its upper VSS rail on the keep-out's south
edge. No via stack may reach into the keep-out, so the east column's
TopMetal1 straps end at the last rail below it, and only a strap in the
lane between partition 1 and the keep-out can feed that rail. The released
die left 37.44 um there, and the grade die leaves 2.40 um, so the rail and
the 207 cells on it were cut off. The floorplan now cuts that row too
where the lane is narrower than one strap step of 30 um (commit fa56adb).
The released die keeps its rows, since its lane is wider. The flow's
report then read both nets connected.

3 Figures
=========

Placed timing is the slow corner with ideal clocks, 5% derates and the
setup uncertainty (``make top_m8-placed-timing``). The corrected die's
congestion figure is counted with the top's own layers (commit c31775a),
and the trial figure with the partition's, as the script then read them.
Sign-off is ``make slack-top_m8`` on the routed layout.

================================================  ===========  ===========
Item                                              Planned      Corrected
================================================  ===========  ===========
Synthesized cells                                 22,114       22,163
Placed timing, slow (ns)                          +0.817       +0.267
Gcell edges over the adjusted capacity, placed    14           7
Setup after the tree, slow (ns)                   +0.856       +0.483
Gcell edges over the adjusted capacity, routed    1            8
Router violations, first pass and final           934, 0       327, 0
Setup, flow's final report (ns)                   not run      +1.08
Static drop estimate, VDD / VSS (%)               not run      0.25 / 0.17
Setup / hold slack, sign-off (ns)                 not run      +0.922 / +0.064
================================================  ===========  ===========

The worst placed path of both runs is the reset from the reset control to
``u_partition1/rst_core_n``, across the die. The routed views give that pin
the partition's own tree and setup, which the trial views left out, so the
corrected placement reads 0.55 ns less. Both stay within 5% of the period.

4 Not run
=========

These layouts carry the released top RTL and were not taken further. Run
g13 holds the grade RTL.
