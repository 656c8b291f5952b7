.. ===========================================================================
.. r02-release.rst : sign-off of release 1.0 from a clean clone
.. ===========================================================================

=============================================
r02 Sign-off of release 1.0 from a clean clone
=============================================

1 Run
=====

``make -j 3 signoff`` ran on a clean clone of commit 53c29bc. It built the
partition, the top, both ECOs and every view from the sources, and ran the
whole sign-off command on all four configurations. Each ended in SIGNOFF
PASS. The four layouts are byte for byte those of run r01 (the same SHA-1
of each DEF), so the recorded figures compared exactly.

.. code-block:: text

   SIGNOFF PASS dfe_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS dfe_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS dfe_partition_eco: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS dfe_top_eco: 32 passed; not applicable: lock, rebuilt

``make frozen-checks`` passed every item. ``make eco-checks`` printed the
partition ECO's utilization (58.9%) as open, since it stands in
``signoff/pending``, but then failed: its script took the exit status of
make, which is 2 on any failure, for its own flag of an unlisted item. The
script was mended (commit 2f21499, the only change to the build after
53c29bc), pulled into the clone, and ``make eco-checks`` was run again
there. It passed:

.. code-block:: text

   ECO identity of the partition: 0 failed
   ECO identity of the top: 0 failed
   OPEN  utilization: listed in signoff/pending as partition_eco_utilization
   PASS  sum_VDD              0.1700% over both levels, at most 3.0%
   PASS  sum_VSS              0.1603% over both levels, at most 3.0%
   SCAN PASS 4 chains of partition, 1286 shift cycles
   SCAN PASS 20 chains of top, 2499 shift cycles
   func slow   PASS  setup +0.095 ns   PASS  hold +0.277 ns
   func fast   PASS  setup +3.101 ns   PASS  hold +0.083 ns
   GATESIM PASS every run on build/top_eco/dfe_top.v build/partition_eco/dfe_partition.v

2 Release bars and hand-off
===========================

Each configuration was then run whole with ``--release`` in the same clone
(``make release-CONFIG``, started one by one as each plain run ended, with
four cores each):

.. code-block:: text

   dfe_partition: SIGNOFF PASS dfe_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels
   dfe_top: SIGNOFF PASS dfe_top: 31 passed; not applicable: lock, frozen, rebuilt
   dfe_partition_eco: SIGNOFF PASS dfe_partition_eco: 31 passed; not applicable: lock, rebuilt, levels
   dfe_top_eco: SIGNOFF PASS dfe_top_eco: 32 passed; not applicable: lock, rebuilt

At a release the partition bench does not count: coverage and mutants are
then 99.2% of lines and 86.7% of mutants by the top's bench alone, above
the bars. ``make handoff`` built every view of both ECO levels, and its 16
checks of the stand-alone SDC passed.

Lock is not applicable in a clone outside the project's folder.
``signoff run --only lock`` passed for all four configurations in the
project's folder.

3 Not run
=========

No whole run was made on a later commit. The commits after 53c29bc change
documents, run records and the one line of ``make eco-checks`` above. CI
ran on a clean clone of commit 639f92d (20 of 20 steps, 846 s), which holds
every build change but that line.
