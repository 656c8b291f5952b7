.. ===========================================================================
.. p11-hold-margin.rst : hold margin for the fast corner's minimum RC
.. ===========================================================================

=====================================
p11 Hold margin at the SRAM inputs
=====================================

1 Cause
=======

In run p10 sign-off read the worst hold path, from
``u_calibration_table.memory_address[11]`` to ``A_ADDR[2]`` of bank 1, at
+0.026 ns at the fast corner. The flow repairs hold against its nominal
extraction, while sign-off's fast corner takes 0.88 of the nominal
capacitance, so the SRAM input paths read about 30 ps shorter there.

2 Fix
=====

The hold margin of the repairs after the clock tree and at global route was
raised from 0.1 to 0.15 ns. Nothing else changed.

.. code-block:: text

   [INFO FLW-0014] Hold cells: 2114, 17266 um2, 2.93% of 589328 um2 of cells.
   [INFO GRT-9038] Overflow: 141 tracks on 112 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.

3 Figures
=========

The table compares the two runs at the end of the flow, before sign-off's
own extraction. Sign-off's figures for this run stand in the sign-off
record.

==============================  ===============  ===============
Item                            p10              p11
==============================  ===============  ===============
Hold margin (ns)                0.10             0.15
Worst setup slack (ns)          0.906            0.880
Worst hold slack (ns)           0.057            0.112
Hold cells                      1,410 (2.0%)     2,114 (2.9%)
Standard-cell area (um2)        587,298          594,178
Utilization                     52.4%            53.0%
Router violations               0                0
==============================  ===============  ===============

The extra 700 hold buffers raise utilization to 53.0%, 1% over the
specification's 52%, and are the cost of the fast-corner reserve.
