.. ===========================================================================
.. p06-setup-repair.rst : setup repair of the placed partition
.. ===========================================================================

=====================================
p06 Setup repair after placement
=====================================

1 Cause
=======

The stock flow buffers a placed design only for slew and load, and leaves
timing repair to the clock-tree stage. The long nets from the interpolator
to the result port registers, and those round the middle row's west end,
were left with weak drivers (run p05).

2 Fix
=====

Detailed placement is followed by a setup repair (``repair_timing -setup``)
and a second legalisation. The outline was also set from the current
synthesis: 463,000 um2 of cells, 519,000 with scan flops and about 597,000
once routed give 368 rows at 52%, down from 374.

.. code-block:: text

   [INFO RSZ-0094] Found 33 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 1489 buffers.
   [INFO RSZ-0051] Resized 5411 instances: 3222 up, 0 up match, 2189 down, 0 VT
   [INFO RSZ-0059] Removed 2189 buffers.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires.
Utilization is the cell area over the core less the SRAMs.

==========================  ============  ============
Item                        p05           p06
==========================  ============  ============
Worst setup slack (ns)      -0.523        0.861
Total negative slack (ns)   -7.263        0.000
Worst hold slack (ns)       -0.695        -0.716
Global-route overflow       15            12
Cells                       not recorded  35,214
Standard-cell area (um2)    not recorded  544,302
Utilization                 not recorded  47.4%
Scan chains                 4 x 967       4 x 967
==========================  ============  ============

The worst setup paths are now the SRAM read data into their capture
registers (0.861 ns, two cells). The global router's 12 overfull gcell
edges all have free tracks on other layers. The picture is
``p06_partition_placed.png``.

Not run: the clock tree, hold repair, routing, extraction and every sign-off
check but the early constraint checks, which passed (sdc, constrained,
exceptions) with a trial configuration that gives the partition's port
budgets.
