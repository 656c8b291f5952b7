.. ===========================================================================
.. t02-unit-names.rst : unit fences on named cells
.. ===========================================================================

=====================================
t02 Unit fences on named cells
=====================================

1 Cause
=======

With every cell named after its unit, the fenced units stayed in their
strips and the worst slack rose from -15.434 to -1.832 ns. Two kinds of
path were left. The output stage had its own fence at the output pins, 1.1
mm east of the merger, and its register ``out_data`` loads through the
merger's pop and select logic from ``skid_valid``, so that path crossed the
gap twice. The core reset leaves the reset control, which the placer had
put in the south-west corner, and reached partition 3 through 45 slew
buffers.

.. code-block:: text

   u_output_stage.skid_valid/Q -> push_ready -> u_east_merger (14 cells)
     -> push_data -> u_output_stage.out_data[15]/D        slack -1.832
   u_reset_control.u_core_pins.data_out[0]/Q -> u_partition3/rst_core_n
     (45 cells, 8.560 ns)                                  slack -1.142

2 Fix
=====

The output stage joins the east fence with the merger and the estimator,
so that only the port wires cross the column. The reset control gets a
fence of its own in the south band below the vertical channel, next to the
reset pins, as the plan places it.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires.

==========================  ============  ============
Item                        t01           t02
==========================  ============  ============
Worst setup slack (ns)      -15.434       -1.832
Total negative slack (ns)   -6402.469     -145.910
Worst hold slack (ns)       0.366         0.372
==========================  ============  ============

Not run: global routing and every sign-off check.
