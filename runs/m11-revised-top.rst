.. ===========================================================================
.. m11-revised-top.rst : sign-off of the revised grade top
.. ===========================================================================

==================================
m11 Sign-off of the revised top
==================================

1 Run
=====

``make top_m8_metal`` built ``build/top_m8_metal`` from the base top of
run g51 and the revised partition of run m03. The top's DEF and netlist are
the base top's files byte for byte, and its GDS is the base top's with the
revised partition's GDS merged. The whole sign-off then ran as ``signoff
run signoff/dfe_top_m8_metal.toml -j 6``, after the revised partition's own
run in the same build, whose report the ``levels`` check reads.

.. code-block:: text

   SIGNOFF PASS dfe_top_m8_metal: 32 passed

2 Figures
=========

The table compares the revised top with the base top of run g51. Setup is
the worst slack over every mode and corner, as is hold.

==========================  ================  ================
Figure                      Base (g51)        Revision (m11)
==========================  ================  ================
Setup slack                 +0.655 ns         +0.657 ns
Hold slack                  +0.051 ns         +0.051 ns
IR drop                     0.139%            0.139%
Power, workload             58.91 mW          58.92 mW
Throughput                  94.41 M pairs/s   94.41 M pairs/s
Latency                     38 cycles         38 cycles
Cells added, removed,       not applicable    0, 0, 0
resized at the top
==========================  ================  ================

The frozen check started from the base top's final netlist and kept its
ports, netlist and clock tree. The project's own identity check of the
top's DEF, pins, outline and macro places and the merged-GDS check
(``make identity-top_m8_metal gds-top_m8_metal``) were built for this
level; their results on this layout are not part of this record.
