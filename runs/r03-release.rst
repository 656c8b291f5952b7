.. ===========================================================================
.. r03-release.rst : sign-off of release 1.0.1 from a clean clone
.. ===========================================================================

=============================================
r03 Sign-off of release 1.0.1 from a clean clone
=============================================

1 Run
=====

``make -j 3 signoff`` ran on a clean clone of commit 104d835, placed beside
the specification's locked limits so that ``lock`` was judged, with an
empty build folder and no change pulled in during the run. It built the
partition, the top, both ECOs and every view from the sources, and ran the
whole sign-off command on all four configurations:

.. code-block:: text

   SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dfe_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dfe_top_eco: 33 passed; not applicable: rebuilt

The frozen layouts are byte for byte those of run r02 (the same SHA-1 of
each DEF), and the ECO layouts those of runs k10 and e03, so every recorded
figure compared exactly. The own checks of the graph gave:

.. code-block:: text

   PASS  sum_VDD              0.1556% over both levels, at most 3.0%
   SCAN PASS 20 chains of top, 2499 shift cycles
   XCHECK PASS control state known over 19721 core cycles after reset
   FIGURE max_release_latency 39
   GATESIM PASS every run on build/top/final/dfe_top.v build/partition/final/dfe_partition.v
   ECO identity of the partition: 0 failed
   ECO identity of the top: 0 failed
   FAIL  routed-floorplan-partition
   PASS  hold_area            1.39% (under 10%): 1155 hold cells, 9130 um2 of 656504 um2 of standard cells
   PASS  hold_area            1.90% (under 10%): 1747 hold cells, 12773 um2 of 671099 um2 of standard cells
   PASS  sum_VDD              0.1697% over both levels, at most 3.0%
   OPEN  utilization: listed in signoff/pending as partition_eco_utilization
   func slow   PASS  setup +0.051 ns   PASS  hold +0.189 ns
   func fast   PASS  setup +3.060 ns   PASS  hold +0.033 ns
   GATESIM PASS every run on build/top_eco/dfe_top.v build/partition_eco/dfe_partition.v

The failed floorplan check is the partition ECO's utilization (58.6%),
which stands in ``signoff/pending``, so the graph printed it as open and
went on. ``make -j 3 signoff`` ended without an error after 99 minutes.

2 Release bars and hand-off
===========================

Each configuration was run whole with ``--release`` in the same clone
(``make release-CONFIG``), each started as soon as its plain run had
ended, with five cores each, rather than by ``make release-verdicts``
after the whole graph, to end within the session:

.. code-block:: text

   dfe_partition: SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   dfe_top: SIGNOFF PASS dfe_top: 32 passed; not applicable: frozen, rebuilt
   dfe_partition_eco: SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   dfe_top_eco: SIGNOFF PASS dfe_top_eco: 33 passed; not applicable: rebuilt

At a release the partition bench does not count: coverage and mutants of
the partition are then 99.2% of lines, 99.1% of branches and 86.7% of
mutants by the top's bench alone, above the bars.

``make handoff`` then built every view of both ECO levels (GDS, LEF,
Liberty and SPEF at three corners, netlist and stand-alone SDC of both
modes) in 603 s, and its 16 checks of the stand-alone SDC passed.

3 Against run r02
=================

The frozen figures are unchanged. The ECO figures moved as runs k10 and
e03 record, for the reasons given there.

==============================  ===============  ===============
Item                            r02              r03
==============================  ===============  ===============
Partition ECO setup, slow (ns)  +0.174           +0.149
Partition ECO hold, fast (ns)   +0.083           +0.029
Partition ECO utilization       58.9%            58.6%
Top ECO setup, slow (ns)        +0.923           +0.760
Top ECO hold, fast (ns)         +0.105           +0.106
Top ECO hold cells              2.81%            1.90%
Flat timing, ECO (ns)           +0.095 / +0.083  +0.051 / +0.033
Checks passed (four configs)    30, 31, 31, 32   31, 32, 32, 33
==============================  ===============  ===============

The count of checks rose by one in each configuration because ``lock`` was
judged in this clone.

4 Not run
=========

CI ran on a clean clone of commit c1a5ab2 (20 of 20 steps, 946 s), whose
build equals that of 104d835; the later commits hold run records only.
