.. ===========================================================================
.. t04-region-buffers.rst : buffers and the unit fences
.. ===========================================================================

=====================================
t04 Buffers and the unit fences
=====================================

1 Cause
=======

A fence keeps every cell that is not its member out, and both region types
of the placer behave alike. The port buffers of the input stream, the
buffers of timing-driven placement and the design repair's buffers belong
to no unit, so they were placed outside the fences, largely in the 40 um
channel, which then carried about 190 wires where 107 tracks were free.

2 Fix
=====

The ports are buffered ahead of global placement, and each new cell joins
the one fence that all its fenced neighbours belong to, as long as that
fence stays under 75% full. Repeaters between two fences stay free. The
placement itself kept no buffers in this run (wire length only), and a
setup repair follows detailed placement, since the design repair buffers
the reset and crossing nets for slew alone.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires.

==========================  ============  ============  ============
Item                        t03           t04 placed    t04 repaired
==========================  ============  ============  ============
Worst setup slack (ns)      -15.441       -3.584        0.579
Total negative slack (ns)   -378.025      -4007.083     0.000
Worst hold slack (ns)       0.414         0.346         0.346
Repair cells in channel     886           121           not recorded
Global route                failed        passed        passed
==========================  ============  ============  ============

The global router's overfull gcell edges (4,125 by 8,243 tracks) all have
free tracks on other layers. Without timing-driven placement the scatter
estimator's sum update read -3.584 ns (36 cells); the repair closed it.
Not run: every sign-off check.
