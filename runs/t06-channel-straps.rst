.. ===========================================================================
.. t06-channel-straps.rst : supply straps centred in the channels
.. ===========================================================================

=========================================
t06 Supply straps centred in the channels
=========================================

1 Cause
=======

The grid places one pair of TopMetal2 straps in the horizontal channel and
one pair of TopMetal1 straps in the vertical channel, so that the channel
rows are fed along their length. The router's offset places the first
strap's centre, not its edge, so both pairs sat 3 to 5 um off the channels'
middle lines (TopMetal2 pair 1213.73 to 1238.73 um in a channel of 1211.28
to 1251.18 um).

2 Fix
=====

The offsets now count to the first strap's centre, and the pairs lie on
the middle lines (1218.73 to 1243.73 um). The partition's trial views were
written again from its floorplan of 06:41, whose outline is unchanged.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires,
before the setup repair that ends placement and after it.

==========================  ============  ==============  ============
Item                        t05           t06 unrepaired  t06
==========================  ============  ==============  ============
Worst setup slack (ns)      1.368         -2.181          1.067
Total negative slack (ns)   0.000         -484.851        0.000
Worst hold slack (ns)       0.213         not read        0.241
Global-route overflow       1206          not run         1527
Cells                       22,508        not recorded    22,570
Standard-cell area (um2)    549,464       not recorded    547,570
==========================  ============  ==============  ============

The 1,527 overfull gcell edges all have free tracks on other layers. The
worst path is inside the scatter estimator's multiplier (34 cells), and
the paths that needed the repair are logic depth in the top's RTL; they
are listed for its authors. Chains, keep-out, scan enable and grid were
checked as in t05 with the same results. The picture is
``t06_top_placed.png``.

Not run: the clock tree, hold repair, routing, extraction and every
sign-off check but the early constraint checks. Every figure at a
partition pin rests on trial views from the partition's floorplan.
