.. ===========================================================================
.. t09-partition-p11.rst : top on the partition's p11 views, whole sign-off
.. ===========================================================================

=====================================================
t09 Top on the partition's p11 views, whole sign-off
=====================================================

1 Result
========

The partition's views were published again (p11, more hold margin) while
the DRC of t08 was running, and sign-off then found the top's copy of the
partition different from the partition's own GDS. t09 rebuilt the top on
the p11 views, with no change to the top's scripts. The whole sign-off was
run on it (``build/signoff/t-full``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 701 s
   PASS  lvs          10 of 10 items passed, 499 s
   FAIL  parasitics   0 of 3 items passed, 178 s
         fail slow_1p08V_125C: 40 of 26022 loaded nets have no or partial parasitics
         (unrouted or open?): scan_out[0], scan_out[10], ...
   ERROR power        the parasitics do not fit the layout (instance scan_out\[0\]_buffer:X not found)
   FAIL  gatesim      0 of 18 items passed
         fail synth/test=workload: ... crosstalk_filter.sv:337: Assertion failed in
         dfe_top_tb.dut.u_u_partition0.u_crosstalk_filter

2 Diagnosis
===========

The scan stitching puts a buffer named after its port (``scan_out[0]_buffer``)
at each scan output. The bracket in an instance name is escaped in the
extracted parasitics, and the readers do not match it again, so the twenty
scan outputs lost their parasitics and the power analysis stopped. Every
other net was annotated.

The gate-level runs fail on assertions of the partition's RTL, which the
top's testbench simulates inside the routed top. They fire in the first
cycles from a random or all-ones start, before the reset has acted. This is
not a layout fault and is left to the RTL owners.

3 Fix
=====

The scan-output buffers are named without brackets (``scan_out_0_buffer``),
in flow/scripts/top_scan_stitch.tcl, and the top was built again as t10.

4 Figures
=========

===============================  ============  ============
Item                             t08           t09
===============================  ============  ============
Partition views                  p10           p11
Worst setup slack, func (ns)     1.542         1.587
Worst hold slack (ns)            0.023         0.049
Clock latency, clk_core (ns)     2.530         3.188
Clock skew (ns)                  0.148         0.248
Port register skew (ns)          0.080         0.131
Hold buffers                     9             7
Global-route overflow            2,418         2,270
Router violations                0             0
DRC markers                      not run       0
LVS                              not run       clean
===============================  ============  ============

The DRC ran without the kit's extra rules, as a release does above 10,000
cells. IR drop and power were not measured on t09.
