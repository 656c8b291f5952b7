.. ===========================================================================
.. t03-crossing-exceptions.rst : crossing exceptions lost by the scan swap
.. ===========================================================================

=========================================
t03 Crossing exceptions and the scan swap
=========================================

1 Cause
=======

The flow's own setup repair after placement reported the FIFO words into
the decoder's CRC as a -4.270 ns path, although the constraints bound that
crossing to one core period. The scan swap after the floorplan rebuilds
every flop under its own name, and the exceptions that name flops pointed
at the removed cells, so the floorplan's written constraints kept only the
two on the reset pins.

.. code-block:: text

   [WARNING STA-3158] write_sdc: 10 exception(s) are left out: all objects
   of one of their lists are gone.

The same run was the first to be routed globally, and failed at the mouth
of the horizontal channel (GRT-0116). The fences let no other cell in, so
the buffers that placement and repair add for the fenced units were pushed
out into the channel: 886 of them.

.. code-block:: text

   [WARNING GRT-1285] 763 nets must cross the edge of the area from
   (201.6, 64.8) to (1360.8, 1526.4) um, but ... the router counts 238 tracks

2 Fix
=====

The top's floorplan hook runs the common scan swap and then reads the top's
constraints again, which binds the exceptions to the scan flops (12
exception lines in the written constraints, up from 2). The channel is
taken up in run t04.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires,
at the end of placement and after the flow's separate setup-repair step.

==========================  ============  ==================
Item                        t03 placed    t03 after repair
==========================  ============  ==================
Worst setup slack (ns)      -15.441       0.938
Total negative slack (ns)   -378.025      0.000
Worst hold slack (ns)       0.414         0.456
Global route                failed        not run
==========================  ============  ==================

The placed figure is the slew-buffered reset net (82 cells to one flop).
Not run: every sign-off check.
