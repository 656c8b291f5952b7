.. ===========================================================================
.. r04-signoff-with-grade.rst : make signoff with the grade, from a clean clone
.. ===========================================================================

===================================================
r04 Sign-off of every level with the grade's steps
===================================================

1 Run
=====

``make -j 3 signoff`` ran on a clean clone of commit 56896d0, placed beside
the specification's locked limits so that ``lock`` was judged, with an
empty build folder. The commit holds every build change of the
eight-multiplier grade; the later commits change only records and
documents. The graph built the released partition and top, took both to
the updated kit by ECO, built the grade partition and the grade top on the
updated kit, ran the whole sign-off command on all six configurations and
every own check of each layout. It ended without an error after 72
minutes, while CI ran on the same machine for 16 of them:

.. code-block:: text

   SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dfe_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dfe_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS dfe_partition_m8: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dfe_top_m8: 32 passed; not applicable: frozen, rebuilt

The grade's ``record`` check now compared each figure with the rows that
run g22 wrote, and passed. The own checks gave the figures of runs r03
(released levels) and g22 (grade), among them:

.. code-block:: text

   XCHECK PASS control state known over 19721 core cycles after reset
   OPEN  utilization: listed in signoff/pending as partition_eco_utilization
   ECO identity of the partition: 0 failed
   ECO identity of the top: 0 failed
   PASS  outline  1470.72 x 1190.70 um (frozen 1470.72 x 1190.70 um) in build/partition_m8/final/dfe_partition.def
   PASS  outline  3979.68 x 2487.30 um (frozen 3979.68 x 2487.30 um) in build/top_m8/final/dfe_top.def
   PASS  utilization          51.5% (target 52%): 649660 um2 of cells over 1261999 um2 of core less macros
   PASS  sum_VDD              0.1542% over both levels, at most 3.0%
   XCHECK PASS control state known over 18466 core cycles after reset
   GATESIM PASS every run on build/top_m8/final/dfe_top.v build/partition_m8/final/dfe_partition.v

The released four-state check ran on the testbench that now takes the
multiplier count, and gave run r03's figure at 6.

2 Layouts
=========

The released layouts are those of run r03 (the same DEFs as a build of
104d835), and the grade's are those of run g22: the DEFs, netlists,
abstract and timing views are equal byte for byte, and the GDS files are
equal once the dates of their records are set to zero.

3 Not run
=========

The release bars (``make release-verdicts``) and ``make handoff`` were not
run here. Release 1.0.1's bars and hand-off were run in r03 on the same
layouts, and the grade's come with its release.
