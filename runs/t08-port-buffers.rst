.. ===========================================================================
.. t08-port-buffers.rst : kept port buffers, shift-mode crossings
.. ===========================================================================

==========================================
t08 Kept port buffers, shift-mode crossings
==========================================

1 Cause
=======

Run t07 failed sign-off in shift mode (hold -1.462 ns on 117 endpoints,
removal -0.845 ns on 3) and on the port buffers (76 ports reaching logic
directly). The shift constraints timed every crossing as a synchronous path
between two 40 ns clocks. The failing endpoints are the first stages of the
synchronizers and the core side of the FIFO's combined reset, which
``rst_link_n`` reaches through the scan bypass. The core tree is balanced
against the partitions' insertion delay and is about 1.3 ns deeper than the
link tree, so a link-clocked pin arrives early at core registers. The port
buffers were inserted before global placement, and the buffer removal after
it took out 1,137 buffers, most of the port buffers among them.

2 Fix
=====

In shift mode each reset pin's paths into the other clock domain are
bounded by one shift period (40 ns, the tester's 12 ns included), and the
paths into the synchronizers and the FIFO's readers keep the functional
bound of 8.474 ns, all without a hold check. A first try bounded the reset
pins by 8.474 ns too and failed setup by 13.2 ns (``rst_core_n`` to
``in_ready``), because the bound then also counts the 12 ns input delay.
The 107 port buffers are now kept from later repairs. The layout was built
again on the same partition views (p10).

3 Figures
=========

The figures are sign-off's (``--only slack,electrical,clocks``) on the
partition's abstract and Liberty views.

===============================  ============  ============
Item                             t07           t08
===============================  ============  ============
Worst setup slack, func (ns)     1.149         1.542
Worst hold slack (ns)            -1.462        0.023
Hold misses, shift               117           0
Ports without a buffer           76            0
Hold buffers                     not read      9 (0.01%)
Partition-edge diodes            558           557
Global-route overflow            not read      2,418
Router violations                0             0
Top cell area (um2)              not read      610,250
===============================  ============  ============

The overflow counts gcell edges over the reduced capacity that the layer
adjustments leave, and detailed routing ended with no violation. DRC, LVS
and the other checks were not run on t08, because the partition was
published again (p11) while its DRC ran.
