.. ===========================================================================
.. s01-scan-shift.rst : scan shift simulation of both routed levels
.. ===========================================================================

===================================
Scan shift of the routed levels
===================================

1 Method
========

``make scan-shift-partition`` and ``make scan-shift-top`` run on the routed
netlists (build/partition/final/dfe_partition.v of p11 and
build/top/final/dfe_top.v of t10). tests/scan/trace_chains.py first follows
each chain through the netlist, from ``scan_in[k]`` through buffers,
inverters and the scan data pin of every flop to ``scan_out[k]``, and writes
its length and polarity. At the top it enters each partition instance at its
``scan_in`` pin and leaves at the matching ``scan_out`` pin. A chain that
forks, ends early, leaves on another port or shares a flop fails, and so
does any scan flop that lies on no chain.

The simulator then runs tests/scan/scan_shift_tb.sv on the netlist with the
kit's cell and SRAM models, specify blocks off, from unknown flop contents.
``scan_en`` and ``scan_mode`` are high, both reset pins are held high and
both clocks run at 25 MHz. Each chain gets its own 32-bit LFSR stream for
the longest chain's length plus 256 cycles, and each ``scan_out`` is
compared at every falling edge with the bit that entered exactly the traced
length of rising edges earlier. An unknown or wrong bit fails the chain.

2 Results
=========

The traced lengths agree with the chain reports of the stitching scripts.
No chain inverts. The table gives the lengths and the compared bits of both
runs.

==========  =============================  ======  ========  =====  =======
Level       Chains                         Length  Compared  Wrong  Unknown
==========  =============================  ======  ========  =====  =======
partition   0                              1,029   258       0      0
partition   1, 2, 3                        1,030   257       0      0
top         0 (core, west)                 1,214   1,286     0      0
top         1 (core, east)                 2,242   258       0      0
top         2 (core, east)                 2,243   257       0      0
top         3 (link)                       867     1,633     0      0
top         4, 8, 12, 16 (first of each)   1,029   1,471     0      0
top         other partition chains         1,030   1,470     0      0
==========  =============================  ======  ========  =====  =======

The partition holds 4,119 scan flops and the top 23,042 with its four
partitions, all of them on chains. Both runs printed their verdict:

.. code-block:: text

   SCAN PASS 4 chains of partition, 1286 shift cycles
   SCAN PASS 20 chains of top, 2499 shift cycles

3 Fault plant
=============

tests/faults/partition_scan_enable_open.py ties the scan enable of one flop
(``u_crosstalk_filter.stage[3]``) low in a copy of the partition's netlist.
The trace is unchanged, but the flop loads its functional input, and the
shift fails on chain 0 (``make fault-partition_scan_enable_open``, and the
[[fault]] entry of the partition's sign-off configuration):

.. code-block:: text

   chain 0 bit 0 after edge 1028: read 0, expected 1
   chain  0  length  1029  compared   258  wrong   133  unknown     0
   ERROR: tests/scan/scan_shift_tb.sv:216: SCAN FAIL 1 of 4 chains of partition

A wrong length was also tried by hand: with chain 1 entered as 1,031 flops
in the chain table, 137 of its 257 bits compared wrong.

4 Not covered
=============

The runs have no delays, so they show connection and function of the chains,
not shift timing, which sign-off's shift mode covers. Capture cycles, the
reset pins in scan mode and the clock gates' functional enables are not
exercised. The sign-off command's fault check was not run for this entry,
because it runs every fault of the level at once; the plant was run in a
copy by the make target above.
