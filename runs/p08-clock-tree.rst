.. ===========================================================================
.. p08-clock-tree.rst : clock tree and hold repair of the partition
.. ===========================================================================

=====================================
p08 Clock tree and hold repair
=====================================

1 Cause
=======

The partition had no clock tree yet. Its SRAM inputs need about 0.95 ns of
hold at the slow corner, and the placed design missed hold there by
0.71 ns with ideal clocks. The kit update bans every delay cell of the
library, so hold has to be repaired with buffers.

A first tree on the placed database, built with the tree builder's own
settings, spent skew on the data paths: the registers' latencies spread
from 1.10 to 1.95 ns, and the SRAM clock pins were reached at 1.04 ns,
0.6 ns before the mean, which hides the SRAM input hold behind skew.

.. code-block:: text

   [INFO CTS-0901]  Latency 1097.9 - 1953.9 ps, skew 856.0 ps, largest slew at a register 102.3 ps
   1.04         network latency u_channel_table.u_sram.u_macro/A_CLK

2 Fix
=====

The tree is built with sink clusters of 8 (the library's fanout limit) and
its skew bounded at 0.15 ns, so that it is balanced. The SRAM clock pins
are sinks of the register tree: each has a leaf buffer of its own, whose
branch also feeds registers, and is reached at 1.42 to 1.62 ns against the
registers' 1.44 to 1.69 ns at the slow corner. The tree's own timing repair
is skipped. A hook after the tree reads the constraints again, so that the
port budgets count from the mean clock arrival, frees the scan enable, and
repairs setup with a margin of 0.3 ns and hold with a margin of 0.1 ns at
the slow and fast corners. Delay cells are barred from every repair,
including the setup repair after placement, which had padded a few ends
with sg13g2_dlygate4sd1_1.

.. code-block:: text

   [INFO CTS-0901]  Latency 1443.8 - 1609.3 ps, skew 165.5 ps, largest slew at a register 100.2 ps, wire 127751 um
   [INFO RSZ-0046] Found 250 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1302 hold buffers.
   [INFO FLW-0014] Hold cells: 1318, 10518 um2, 1.85% of 568967 um2 of cells.

3 Figures
=========

The figures are from both corners with placement wires after the tree
(run of 06:59, functional constraints).

==========================  ============  ============
Item                        Before tree   After repair
==========================  ============  ============
Worst setup slack (ns)      0.777         0.952
Worst hold slack, slow      -0.711        0.172
Worst hold slack, fast      not timed     0.098
Tree latency (ns)           ideal         1.44 to 1.61
Tree skew (ns)              ideal         0.166
Clock buffers               none          804
Hold cells                  8             1,318
Hold cell area              not recorded  1.85% of cells
==========================  ============  ============

After global routing the hold cells number 1,495 (11,853 um2, 2.06% of the
cell area, against the specification's limit of 10%), of which 1,294 pad
the SRAM inputs. They are sg13g2_buf_1, buf_2 and buf_4 alone.

Not checked here: sign-off's clock check (clock-pin slew and the spread of
the port registers), which was not run.
