.. ===========================================================================
.. p02-first-placement.rst : first placement of the partition
.. ===========================================================================

=====================================
p02 First placement
=====================================

1 Cause
=======

The first placement ran on the RTL as it stood, synthesized flat (32,492
cells, 3,702 registers), with the core equal to the die. Global routing of
the placed design reported supply wires outside the die: the Metal1 rails on
the core's top and bottom edges overhang it by half their width.

.. code-block:: text

   [WARNING GRT-0041] Net VSS has wires/vias outside die area.

Placement, its repairs and the scan chains were otherwise clean. Of the
3,718 tie cells that the floorplan gives each tied pin, repair kept 1,104
(``RSZ-9910 Removed 2610 tie cells whose loads a neighbour serves``). The
scan enable received a tree of 793 buffers, no net above a fanout of 8.

2 Fix
=====

The core lies one row (3.78 um) inside the die at the top and bottom and
eight sites (3.84 um) inside it at the sides.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires.

==========================  ============  ============
Item                        Core = die    With margin
==========================  ============  ============
Worst setup slack (ns)      0.638         0.708
Worst hold slack (ns)       -0.714        not recorded
Global-route overflow       0             not run
Cells                       34,669        not recorded
Standard-cell area (um2)    528,050       not recorded
==========================  ============  ============

The hold figure is the SRAM inputs' 0.95 ns requirement before any tree or
hold repair.
