.. ===========================================================================
.. t05-reaspected-partition.rst : top placement on the wider partition
.. ===========================================================================

========================================
t05 Top placement on the wider partition
========================================

1 Design
========

The partition was reshaped to 1400.16 x 1149.12 um, and trial views were
written again from its floorplan database. W = 300 + 2.5 P then gives
3800.40 um, but two partitions, the channel and a 60 um south band need
2404.20 um of height, so the die is 3846.72 x 2404.20 um (9.25 mm2) at
1.6:1, and the east column is 769 um wide (0.2 W) below a keep-out of
769 x 601 um.

2 Fix
=====

The fences hold only through global placement, which is timing-driven but
keeps no buffers of its own, and are released after it, so that the
repairs and later the clock tree can place cells where they are needed.
Port buffers still join their fences before global placement. The run used
the project's own synthesis and flow targets.

3 Figures
=========

The figures are from the slow corner with ideal clocks and placement wires,
before the setup repair that ends placement and after it.

==========================  ============  ==============  ============
Item                        t04           t05 unrepaired  t05
==========================  ============  ==============  ============
Worst setup slack (ns)      0.579         -1.122          1.368
Total negative slack (ns)   0.000         -397.458        0.000
Worst hold slack (ns)       0.346         not read        0.213
Global-route overflow       4125          not run         1206
Cells                       not recorded  not recorded    22,508
Standard-cell area (um2)    not recorded  not recorded    549,464
==========================  ============  ==============  ============

The 1,206 overfull gcell edges all have free tracks on other layers. Chains
hold 1,090, 2,144, 2,144 (core) and 867 (link) flops, every synchronizer
stage pair is kept in order, and the scan enable is buffered to fanouts of
eight. No cell and no row lies in the keep-out, which carries signal-routing
blockages on all seven routing layers. Both supply nets pass
``check_power_grid``, and the TopMetal2 straps drop vias onto the
partitions' TopMetal1 pins (342 a net over one partition).

The early sign-off checks (sdc, constrained, exceptions) passed on this DEF
with a trial configuration that also gives budgets to the ports that the
locked limits name in one mode only. Not run: the clock tree, hold repair,
routing, extraction and every other sign-off check. The partition's views
are trial views from its floorplan, so every figure that crosses a partition
pin is an estimate.
