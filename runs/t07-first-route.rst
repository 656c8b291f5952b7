.. ===========================================================================
.. t07-first-route.rst : first routed top level
.. ===========================================================================

===========================
t07: first routed top level
===========================

The top was taken from synthesis to GDS on the frozen RTL with the views of
partition run p10, with the clock tree, hold repair, partition-edge diodes
and fill of its flow for the first time. Detailed routing ended with no
violation. Only the timing groups of sign-off were run on it
(``--only slack,electrical,clocks``, output in ``build/signoff/t10-slack``);
the rest of the sign-off command was not run on the top.

=============================  ================================
Figure                         t07
=============================  ================================
Setup, func, every corner      pass, worst +1.149 ns (slow)
Hold, func, every corner       pass
Hold, shift                    -1.462 ns (slow), 117 endpoints
Removal, shift                 -0.845 ns (slow), 3 endpoints
Clocks                         pass (16 of 16)
Port buffers                   76 inputs without a buffer
=============================  ================================

In shift mode the paths from ``rst_link_n`` and from the link domain into
the core domain's synchronizer first stages are timed as ordinary paths.
The shift constraints lack the crossing exceptions of the func mode, and
the core tree's insertion delay of about 1.2 ns is not matched at the reset
input. The input buffers placed before global placement are not kept
through the later repairs. Both are open and listed as pending.
