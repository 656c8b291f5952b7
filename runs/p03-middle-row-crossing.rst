.. ===========================================================================
.. p03-middle-row-crossing.rst : paths across the middle SRAM row
.. ===========================================================================

=====================================
p03 Paths across the middle row
=====================================

1 Cause
=======

With the grid locator's second stage rewritten, the placed worst slack fell
to -1.495 ns, on 19 endpoints of ``u_grid_locator``, all from the first-axis
offset register (``u_partition_input.g_coefficient[11]``). The path has 43
cells, but a third of its time is in two wires. Global placement had split
the grid locator across the middle SRAM row, and a wire from one side of
the row to the other has no way across: the SRAMs block Metal1 to Metal4 and
Metal5 runs only east and west. Each crossing goes round the row's west end,
about 1 mm, and the estimate counts it so:

.. code-block:: text

   Cap    Slew   Delay    Time
   0.183  2.743  2.029   4.960 ^ _49057_/Y (sg13g2_o21ai_1)     754.6, 521.6 um
   0.024  0.441  0.708   5.668 v rebuffer7767/Y (sg13g2_inv_2)   756.0, 725.8 um
   0.182  1.153  1.009   6.678 ^ rebuffer7768/Y (sg13g2_inv_1)   749.8, 725.8 um
                         9.372   data arrival time
                         7.877   data required time
                        -1.495   slack (VIOLATED)

2 Fix
=====

The units are placed by the plan's regions (run p04): synthesis keeps each
unit's path in its cells' names, and global placement holds the front end
below the middle row and the back end above it.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires.

==========================  ============
Item                        Value
==========================  ============
Worst setup slack (ns)      -1.495
Failing endpoints           20
Cells                       35,161
Standard-cell area (um2)    535,297
==========================  ============

Not recorded: the total negative slack and the routing overflow.
