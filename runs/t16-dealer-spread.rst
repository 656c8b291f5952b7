.. ===========================================================================
.. t16-dealer-spread.rst : the dealer's region at 40% density (rejected)
.. ===========================================================================

==============================================
t16 The dealer's region at 40% density, rejected
==============================================

1 Cause
=======

Of the ten edges that t15 left, six lie in the west strip next to the
dealer's region and beside the ``in_data`` pins; four lie in the east
column beside the east merger.

2 Change
========

The dealer's region at 40% density, against 50%, on t15's settings. The
east column at 40% or 45% was tried first and stopped in the floorplan: its
region would reach into the keep-out.

3 Figures
=========

=============================================  ========  ========
Item                                           t15       t16
=============================================  ========  ========
Congestion after global route (edges)          10        37
Edges over the adjusted capacity, after repair 10        25
Setup slack at global route, slow (ns)         +0.597    +0.768
=============================================  ========  ========

The taller dealer region pushes the collector's column and the FIFO's
region apart and moves the tightest gcells to the collector's column (158
to 187 um, 1,238 to 1,267 um). The change was not kept, and no run went
beyond global route.
