.. ===========================================================================
.. p09-routed.rst : first routed partition and its timing at sign-off
.. ===========================================================================

=====================================
p09 First routed partition
=====================================

1 Cause
=======

With the outline of run p07 and the tree of run p08, the partition was
taken through routing for the first time, to see whether it keeps the
reserve for the kit update (0.2 ns of setup slack on every path, 0.3 ns on
the SRAM-output paths, at the slow corner) on extracted wires.

2 Fix
=====

Signals route on Metal2 to Metal5 with the flow's global-route reserves
(0.65, 0.5, 0.15 and 0.15 of each layer). The global route was judged first: no
gcell edge lacked a free track, and setup met with 1.1 ns to spare on its
estimate. Antennas were repaired after global and after detailed routing,
and the rows were filled with plain fill cells, without decap cells, which
break the kit's rule M1.b.

.. code-block:: text

   [INFO GRT-9010] 81 gcell edges exceed the adjusted capacity by 84 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (57.6, 388.8) (86.4, 417.6) um: 107% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   PASS  slack        42 of 42 items passed, 47 s
   PASS  electrical   19 of 19 items passed, 47 s
   figures: period_ns=8.474 setup_slack_ns=0.61496 hold_slack_ns=0.058532

The overfull edges lie in the offset and gain at the west end of the strip
above the channel table, and beside the result port registers.

3 Figures
=========

The table gives the flow's figures at global route and sign-off's on the
routed layout (its own extraction, slow corner with maximum RC, fast with
minimum RC, functional mode).

==============================  ============  ============
Item                            Global route  Sign-off
==============================  ============  ============
Worst setup slack (ns)          1.112         0.615
Worst SRAM-output setup (ns)    0.837         0.808
Worst hold slack, slow (ns)     0.207         0.241
Worst hold slack, fast (ns)     0.074         0.059
Router violations               not routed    0
Antenna violations              0             0
Wire length (m)                 2.41          not recorded
Cells (no fill)                 38,494        38,494
Standard-cell area (um2)        575,087       575,087
Utilization                     51.3%         51.3%
Hold cells                      1,495 (2.06%) 1,495 (2.06%)
==============================  ============  ============

The worst path at sign-off runs from an interpolator product register to a
result port register (``u_bicubic_interpolator.g_lane[3].product[8]`` to
``u_result_output.result_data[14]``, 34 cells), where a buf_1 drives 157 fF
of wire with a 0.99 ns edge. Sign-off reads this path 0.5 ns slower than the
flow does, so the flow's own figures overstate the reserve. The shift mode
has over 22 ns of setup slack. The picture is ``p09_partition_routed.png``.

Not run: sign-off's drc, lvs, power and ir, the kit-update trial on this
layout, and an equivalence check of the routed netlist with its scan chains.
