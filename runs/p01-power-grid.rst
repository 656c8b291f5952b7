.. ===========================================================================
.. p01-power-grid.rst : first power grid of the partition
.. ===========================================================================

=====================================
p01 Power grid
=====================================

1 Cause
=======

The partition's grid has Metal1 rails, horizontal Metal5 straps over the
logic and the SRAMs, and vertical TopMetal1 straps as its supply pins. With
the Metal5 straps in the same grid as the rails, the generator refused to
stack the rails' vias up to TopMetal1 through them, and stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, -0.2200) - (1163.5200, 1406.3800) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

With the straps moved into a grid of their own, the first offset (the
straps' centre 8.65 um from the core edge) put each VDD strap 0.29 um from a
VSS rail, whose via landing on Metal5 it then touched:

.. code-block:: text

   [WARNING PDN-0252] The grid shorts to 1100 other shapes. The first is (0.0000, 1383.7700) - (1163.5200, 1385.3700) on Metal5.

2 Fix
=====

The straps form their own grid (``straps``), joined to TopMetal1 only, and
lie along the middle of a row (offset 9.45 um, pitch 30.24 um, eight rows),
1.09 um clear of both rails. The SRAMs' Metal4 pins take vias to the Metal5
straps through a macro grid that holds only that connection.

3 Figures
=========

The grid was checked on the floorplan after the fix.

==========================  ============  ============
Item                        Before        After
==========================  ============  ============
Generator                   PDN-0179      clean
Shorts                      1,100         0
check_power_grid VDD, VSS   not reached   all shapes connected
Metal4-Metal5 vias VDD      none          3,192
Metal4-Metal5 vias VSS      none          3,490
==========================  ============  ============

Not checked: static drop, which needs the routed design and its power.
