.. ===========================================================================
.. p07-outline.rst : partition outline for the 1.6:1 die
.. ===========================================================================

=====================================
p07 Outline for the 1.6:1 die
=====================================

1 Cause
=======

The outline of run p06 (1171.20 x 1398.60 um) was sized from the
synthesized area at the plan's width, and gave a die of about
3,228 x 2,837 um, 1.14:1, against the required 1.6:1. The die is
W = 300 + 2.5 P wide for a partition width P, and 2 H + 40 um of channel and
about 40 um of margins high, so a die of 1.6:1 at the measured area needs
partitions of about 1,400 x 1,147 um.

2 Fix
=====

The partition is 1400.16 x 1149.12 um (2,917 sites by 304 rows), with the
core one row and eight sites inside it. The bank rows keep their places
against the east side, so the west column grows from 290 to 519 um. It now
takes every unit but the two at the SRAMs of each region: the front region
below the middle row holds the channel table's unit and the offset and gain,
and the back region the calibration table's unit and the interpolator. The
crosstalk, leakage, scatter, logarithm and grid units sit in the west column
beside the coefficient registers, and the grid locator has no region of its
own any more. The middle row is set from the two regions' cell areas, read
from the database, so that both hold their cells at the same density
(front share 0.213, middle row at y = 302.40 um).

The lower die leaves 459.6 um for the pins in the southern 40% of the west
edge, where 138 pins at every eighth track no longer fit. They now take the
widest pitch that fits, every seventh track (2.94 um), up to y = 442.3 um.

.. code-block:: text

   Front region 51415 um2 of cells, back region 189492 um2, front share 0.213
   Partition pins: 138 on the west edge, 2.94 um apart, up to y = 446.88 um of 459.65 um
   [INFO GRT-9010] 42 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires.
Utilization is the standard-cell area over the core less the SRAMs. The
synthesized netlist changed between the two runs (RTL of 06:30).

==========================  ============  ============
Item                        p06           p07
==========================  ============  ============
Die (um)                    1171 x 1399   1400 x 1149
Worst setup slack (ns)      0.861         0.777
Total negative slack (ns)   0.000         0.000
Worst hold slack (ns)       -0.716        -0.711
Global-route overflow       12            42
Cells                       35,214        35,454
Standard-cell area (um2)    544,302       543,445
Utilization                 47.4%         48.5%
==========================  ============  ============

The worst paths are now the crosstalk and grid locator multiplies
(37 to 40 cells), which take their coefficients from registers a few
hundred microns away instead of a millimetre. The interpolator's path to the
result port registers is at 0.819 ns, since the back region now begins just
above the pins' zone. The overflowing gcell edges all have free tracks on
other layers.

Not run: the clock tree and everything after it.
