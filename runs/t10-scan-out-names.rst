.. ===========================================================================
.. t10-scan-out-names.rst : scan-output buffers renamed, whole sign-off
.. ===========================================================================

==================================================
t10 Scan-output buffers renamed, whole sign-off
==================================================

1 Cause and fix
===============

In t09 the twenty scan-output buffers carried their ports' names with
brackets (``scan_out[0]_buffer``), which the extracted parasitics escape
and the readers did not match, so 40 nets lost their parasitics and the
power and IR analyses stopped. The stitching now names them
``scan_out_0_buffer`` to ``scan_out_19_buffer``. Nothing else changed, and
placement, clock tree and routing came out as in t09. t10 was built on the
partition's published p11 views.

2 Sign-off
==========

The whole sign-off ran on t10 (``build/signoff/t-full-2``). Every check
passed but gatesim, which stops on assertions of the partition's RTL (see
signoff/pending), and record, which waits for it.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 116 s
   PASS  slack        48 of 48 items passed, 118 s
   PASS  power        4 of 4 items passed, 337 s
   PASS  lvs          10 of 10 items passed, 485 s
   PASS  ir           2 of 2 items passed, 587 s
   PASS  drc          3 of 3 items passed, 657 s
   FAIL  gatesim      0 of 18 items passed, 736 s

===============================  ============  ============
Item                             t09           t10
===============================  ============  ============
Nets without parasitics          40            0
Static IR drop, VDD / VSS (%)    not run       0.11 / 0.11
DRC markers                      0             0
LVS                              clean         clean
Worst setup slack, func (ns)     1.587         1.587
Worst hold slack (ns)            0.049         0.049
===============================  ============  ============

The DRC ran without the kit's extra rules, as a release does above 10,000
cells.
