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
ports, netlist and clock tree. The run above was made with ``--record``,
which wrote the configuration's 16 figures to ``runs/signoff.csv``, so its
``record`` check read not applicable. A trial whole run on the earlier
base top of commit 0a3ac1e, the same revised partition and the same
configuration, without ``--record``, had passed every check but
``record``, which then had no row.

The base files in this build are copies of the spares build of run g51
(top) and g41 (partition), and their checksums equal the inputs of the
g51 sign-off report. ``make partition_m8_metal`` in this build gave the
revised partition of run m03 byte for byte (DEF, netlist, parasitics,
abstract, Liberty and database, the GDS equal by ``strmcmp``), and its
whole sign-off in this build passed 32 checks (setup +0.638 ns, hold
+0.043 ns), which the top's ``levels`` check read.

3 Own checks
============

``make metal-checks`` ran the grade's own checks on both revised levels,
with the revised partition's views and the revision's copy of the RTL, and
passed all 14:

.. code-block:: text

   PASS  def                  build/top_m8_metal/final/dfe_top.def equals build/top_m8/final/dfe_top.def byte for byte
   PASS  pins                 0 of 136 pins differ in layer, shape, location or orientation
   PASS  merged        the dfe_partition cell of build/top_m8_metal/final/dfe_top.gds equals build/partition_m8_metal/final/dfe_partition.gds
   PASS  utilization          51.9% (target 52%): 655376 um2 of cells over 1261999 um2 of core less macros
   PASS  hold_area            2.28% (under 10%): 2055 hold cells, 14933 um2 of 655376 um2 of standard cells
   PASS  hold_area            0.19% (under 10%): 177 hold cells, 1301 um2 of 674911 um2 of standard cells
   PASS  sum_VDD              0.1748% over both levels, at most 3.0%
   SCAN PASS 20 chains of top, 2575 shift cycles
   XCHECK PASS control state known over 18466 core cycles after reset
   FIGURE max_release_latency 38
   PASS  setup                +0.528 ns, u_partition2/u_bicubic_interpolator.g_lane[7].operand_weight[2]$_DFF_P_/Q to ...
   PASS  hold                 +0.014 ns, scan_in[1] to u_east_merger.g_order[10].code[2]$_DFF_P_/SCD
   GATESIM PASS every run on build/top_m8_metal/final/dfe_top.v build/partition_m8_metal/final/dfe_partition.v

The gate-level runs use the revision's cases. The same runs on the base
netlists fail the edges and limits cases exactly where the rule acts
(``expected 0xfffe0000, got 0xffff0000``) and pass the other seven. The
fault targets of the identity and the merged-GDS check
(``fault-top_m8_metal_partition_moved``, ``fault-top_m8_metal_gds_base``,
``fault-top_m8_metal_gds_shape``) each failed their item on this layout.

4 Flat timing and the freed tie cells
=====================================

The first flat timing of the revised hierarchy failed its parasitics item
in every session:

.. code-block:: text

   FAIL  parasitics           8 drivers unannotated, first: u_partition0/spare_00_tielo_2/L_LO

The revision moved the inputs of the spares that it uses from their tie
nets to the new logic, so two tie cells of each partition copy now drive a
net without a load, which the extraction leaves out. The flat check
counted a spare gate's open output apart from the unannotated drivers,
but not a net with a driver alone. It now counts both as open outputs.
The revised hierarchy then passed (1,784 open outputs against 1,840 on the
base, 14 fewer in each copy), and ``make fault-flat_m8_net_unannotated``,
whose partition net has lost its parasitics, still fails.

==========================  ================  ================
Flat timing                 Base (g41, g51)   Revision
==========================  ================  ================
Setup, slow corner          +0.529 ns         +0.528 ns
Hold, fast corner           +0.014 ns         +0.014 ns
==========================  ================  ================

The worst hold path lies in the top's own logic and is the same in both.

5 Masks
=======

``make gds-top_m8_metal`` compares the GDS files by a geometric XOR of
each layer, with the hierarchy kept. The revised top differs from the base
top on the layers below, and on each of them only within the partition
cell, whose differences equal those of the revised partition against the
base partition:

.. code-block:: text

   Layer      Differences (hierarchical/flat count)
   10/0       1101   / 4404     Metal2
   19/0       165    / 660      Via1
   29/0       172    / 688      Via2
   30/0       375    / 1500     Metal3
   49/0       38     / 152      Via3
   50/0       59     / 236      Metal4

No other layer differs. Metal1 has no difference either: the new wiring's
Metal1 shapes lie within shapes that the base already holds, so its mask
stays as it is, although run m03 lists Metal1 among the layers of the new
wiring. The revision therefore re-makes six masks, Metal2 to Metal4 and
Via1 to Via3.

6 Hand-off
==========

``make handoff-m8-metal`` built the views of both revised levels on this
build and passed all 16 checks of their four SDC files. In the functional
mode at the slow corner the hand-off's own timing session gave +0.528 ns
of setup in the partition and +0.596 ns in the top. The top's abstract,
netlist, parasitics and SDC files equal byte for byte those that ``make
handoff-top_m8`` writes from the base top in the same build. Its timing
views differ only in the revised partition's arcs, and its GDS in the
partition cells.

7 Not run
=========

The release bars (``--release``) of the revised top were not run, and the
whole graph (``make -j 3 signoff``) has not run the revision from a clean
clone.
