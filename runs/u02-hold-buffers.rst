.. ===========================================================================
.. u02-hold-buffers.rst : hold repair with the smallest buffer
.. ===========================================================================

=====================================
u02 Hold buffers of the smallest size
=====================================

1 Cause
=======

Run u01 left the partition 292 um2 over the specification's 52%. Its hold
repair after the clock tree used 649 two-fold and 86 four-fold buffers
beside 1,371 of the smallest size, 7,136 um2 of the 17,086 um2 of hold
buffers. A hold buffer only adds delay, and the smallest buffer adds the
most for its area (7.26 um2 against 9.07 and 14.52 um2).

The hold buffers end mostly at the SRAM inputs, where the fast corner needs
about 0.34 ns of hold, and at the scan inputs between neighbouring flops.

===========================  =======  ============
Hold buffers ending at       Cells    Area (um2)
===========================  =======  ============
SRAM data inputs             830      7,354
SRAM address inputs          240      1,834
Scan inputs of flops         505      3,725
Data inputs of flops         162      1,230
Logic, ports and mixed ends  369      2,943
===========================  =======  ============

2 Fix
=====

The repair after the clock tree now repairs setup first, and then hold with
every buffer but the smallest barred (``post_cts.tcl``). The bar is lifted
again before global route, whose repair keeps every size. The run started
from the placed database of the p11 settings with the tree setting of u01,
and was routed and finished.

.. code-block:: text

   [INFO FLW-0014] Hold cells: 1976, 14357 um2, 2.48% of 579234 um2 of cells.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  utilization  51.9% (target 52%): 582139 um2 of cells over 1120617 um2 of core less macros
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed

The last three lines are sign-off's ``slack``, ``electrical`` and ``clocks``
checks on the finished layout, run alone from a copy of the partition's
configuration that names this run's DEF.

3 Figures
=========

The table gives the settings of p11 at global route and at sign-off beside
this run. Sign-off's figures of p11 are those of its record.

==============================  ==================  ==================
Item                            p11 settings        u02
==============================  ==================  ==================
Hold buffers, global route      2,330 (18,872 um2)  2,216 (16,154 um2)
Clock tree                      930 (17,528 um2)    953 (10,339 um2)
Area at global route (um2)      594,102             582,063
Utilization at global route     53.0%               51.94%
Area at the end (um2)           594,178             582,139
Utilization at the end          53.0%               51.95%
Setup, slow, global route (ns)  0.884               0.809
Hold, fast, global route (ns)   0.149               0.150
Overflow (tracks on edges)      139 on 109          136 on 109
Router violations               0                   0
Setup, slow, sign-off (ns)      0.822               0.805
Hold, fast, sign-off (ns)       0.068               0.097
Hold, slow, sign-off (ns)       0.366               0.283
Clock skew, sign-off (ns)       0.136               0.213
Clock-pin slew, typ, sign-off   not recorded        93.3 ps
==============================  ==================  ==================

The layout keeps 780 um2 below the limit of 582,720 um2. A rebuild from
synthesis with the changed settings gave the same databases from the clock
tree to the finished layout. The project's hold-cell check reads 2.77% of
the cell area (2,216 hold cells), against 2.9% in p11.

4 Not checked
=============

Of sign-off, only the slack, electrical and clock checks were run. The
routing, antenna, DRC, LVS, IR drop and equivalence checks, the hand-off
views and the top on these views were not run. The setup slack of
0.805 ns keeps the 0.5 ns reserve that run k01 set for the kit update, but
the update was not applied to this layout.
