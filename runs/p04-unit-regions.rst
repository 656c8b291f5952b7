.. ===========================================================================
.. p04-unit-regions.rst : unit regions for global placement
.. ===========================================================================

=====================================
p04 Unit regions
=====================================

1 Cause
=======

Run p03 showed that global placement splits units across the middle SRAM
row. The plan places the front end between the channel table and the middle
row, the interpolator between the bank rows, and the port registers with
the connections between the two in the west column.

2 Fix
=====

Synthesis keeps every unit's path in its cells' names while still
optimising across units, and the floorplan gives global placement one region
below the middle row and one above it, both east of the west column. The
router's regions are closed to every other cell, so buffers of the clock
tree and of the repairs could find no room inside them. They therefore hold
only through global placement, which adds no buffers
(``GPL_KEEP_OVERFLOW = 0``), and are released before the repairs.

Three places of the grid locator, which takes the logarithms and
coefficients from the south and sends its window and weights north, were
tried. The middle row moves with each, so that both regions hold their cells
at the same density.

=========================================  ==========  ============  ===========
Grid locator                               WNS (ns)    Overflow      Wire (m)
=========================================  ==========  ============  ===========
With the front end                         -0.152      223           2.59
With the back end                          -0.462      8             2.38
Own region at the middle row's west end    -0.126      18            2.47
=========================================  ==========  ============  ===========

With the front end, its weights crossed the whole front region westwards,
and 27 routes squeezed up the 3.84 um margin east of the middle row. With
the back end, the coefficient registers in the west column were 950 um from
its first-stage multipliers. Its own region, 400 by 250 um at the middle
row's west end, gave the best of both and was kept.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires,
and overflow is the global router's count of congested gcell edges.

==========================  ============  ============
Item                        p03           p04
==========================  ============  ============
Worst setup slack (ns)      -1.495        -0.126
Failing endpoints           20            5
Global-route overflow       not run       18
==========================  ============  ============

The five endpoints left were in the gain correction (a control register
fanning out to a 21-bit subtraction spread over 600 um), the crosstalk to
leakage path and the interpolator to result port path.
