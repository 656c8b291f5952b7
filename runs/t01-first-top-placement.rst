.. ===========================================================================
.. t01-first-top-placement.rst : first placement of the top level
.. ===========================================================================

=====================================
t01 First placement of the top
=====================================

1 Design
========

The top was taken through global placement with the four partitions as
hardened blocks, from trial views of the partition written from its
floorplan database (1171.20 x 1421.28 um, no wires inside it, so its pin
timing is an estimate). That partition is far taller than the plan's
970 um, so two rows of it and the 40 um channel do not fit under
W = 300 + 2.5 P at 1.6:1. The die was therefore set by the height
(4717.44 x 2948.40 um), with the extra width in the east column.

2 Cause
=======

The units were fenced into the west strip and the east column by the
prefix of their cells' names. Synthesis flattens the design and names only
registers after their unit, so the fences took the 6,600 flops and left the
22,000 gates free. The gates of the east units drifted north of the east
column, next to the keep-out (15,197 cells there), and those of the west
units spread over the whole 2.9 mm strip. A fence is filled evenly by the
placer, whatever its size.

.. code-block:: text

   u_pair_dealer.tail_data[98]/D   required 7.906  arrival 17.278  slack -9.372
   0.318 pF on one sg13g2_inv_1 output: 3.041 ns

3 Fix
=====

Synthesis now keeps the eight top units as modules and writes a flat
netlist whose cells all begin with their unit's path (the flow variable
``SYNTH_KEEP_MODULES``). Each fence is sized from its cells' area at 50%
density and centred on the horizontal channel, where the partitions' pin
edges meet.

4 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires.

==========================  ============
Item                        t01
==========================  ============
Worst setup slack (ns)      -15.434
Total negative slack (ns)   -6402.469
Worst hold slack (ns)       0.366
Synthesized cells           19,277
==========================  ============

Not run: global routing and every sign-off check.
