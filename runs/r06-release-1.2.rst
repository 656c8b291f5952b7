.. ===========================================================================
.. r06-release-1.2.rst : release 1.2 from a clean clone
.. ===========================================================================

==================================
r06 Release 1.2 from a clean clone
==================================

1 Run
=====

``make -j 3 signoff`` ran on a clean clone of commit e605147, placed beside
the specification's locked limits so that ``lock`` was judged, with an
empty build folder and no change pulled in during the run. It built the
released partition and top, both ECOs, the grade's base partition and top
with their spare cells, and the metal-only revision of both grade levels
from the sources, with every view, and ran the whole sign-off command on all
eight configurations. It started at 16:53 and ended without an error after
132 minutes:

.. code-block:: text

   SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dfe_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dfe_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS dfe_partition_m8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dfe_top_m8: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS dfe_partition_m8_metal: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dfe_top_m8_metal: 33 passed; not applicable: rebuilt

The figures of the plain runs, slow corner for setup and fast corner for
hold, are listed below.

=========================  ============  ============  =========  ==========
Configuration              Setup (ns)    Hold (ns)     Power mW   M pairs/s
=========================  ============  ============  =========  ==========
``dfe_partition``          +0.805        +0.108        10.19      67.43
``dfe_top``                +1.211        +0.067        51.40      67.43
``dfe_partition_eco``      +0.149        +0.029        11.12      67.43
``dfe_top_eco``            +0.760        +0.106        55.59      67.43
``dfe_partition_m8``       +0.639        +0.043        11.42      94.41
``dfe_top_m8``             +0.655        +0.051        58.92      94.41
``dfe_partition_m8_metal`` +0.638        +0.043        11.43      94.41
``dfe_top_m8_metal``       +0.657        +0.051        58.92      94.41
=========================  ============  ============  =========  ==========

The greatest release latency is 38 cycles at every level. Sign-off's frozen
check of the revised partition gave cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 62, with Metal5, Via4,
TopMetal1 and TopVia1 unchanged. At the revised top it found the ports, the
netlist and the clock tree unchanged.

2 Own checks
============

The graph's own checks passed on all eight layouts. The partition ECO's
utilization (58.6%) failed and stands in ``signoff/pending``, and the graph
printed it as open. The counts of check lines at the first level of each
group were as follows.

=======================  ======  ======  ====
Group                    Passed  Failed  Open
=======================  ======  ======  ====
``frozen-checks``        73      0       0
``eco-checks``           34      1       1
``grade-checks``         11      0       0
``metal-checks``         14      0       0
=======================  ======  ======  ====

The base's spare cells and the revision's drop read:

.. code-block:: text

   PASS  spare_cells          437 cells in 38 clusters (14 full), 4848 um2, 0.74% of the standard cells
   PASS  spare_reach          greatest distance from a cell to a cluster 149.0 um (at most 150), to a full cluster 241.9 um (at most 250)
   PASS  spare_cells          621 cells in 47 clusters (47 full), 7292 um2, 1.08% of the standard cells
   PASS  spare_used           16 spares in use: spare_00_inv_1, spare_00_nand2_0, ...
   PASS  sum_VDD              0.1748% over both levels, at most 3.0%
   PASS  setup                +0.528 ns, u_partition2/u_bicubic_interpolator.g_lane[7].operand_weight[2]$_DFF_P_/Q to ...
   PASS  hold                 +0.014 ns, scan_in[1] to u_east_merger.g_order[10].code[2]$_DFF_P_/SCD
   GATESIM PASS every run on build/top_m8_metal/final/dfe_top.v build/partition_m8_metal/final/dfe_partition.v

The last three lines are the revised hierarchy's flat timing and its
gate-level runs on the revision's cases.

3 Release bars
==============

Each configuration was run whole with ``--release`` in the same clone
(``make release-CONFIG``, five cores each, two at a time), each started as
soon as its plain run had ended. These are the runs that ``make
release-verdicts`` makes, started without waiting for the whole graph. The
last ended at 19:22, 149 minutes after the graph began:

.. code-block:: text

   dfe_partition: SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   dfe_top: SIGNOFF PASS dfe_top: 32 passed; not applicable: frozen, rebuilt
   dfe_partition_eco: SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   dfe_top_eco: SIGNOFF PASS dfe_top_eco: 33 passed; not applicable: rebuilt
   dfe_partition_m8: SIGNOFF FAIL dfe_partition_m8 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   dfe_top_m8: SIGNOFF PASS dfe_top_m8: 32 passed; not applicable: frozen, rebuilt
   dfe_partition_m8_metal: SIGNOFF FAIL dfe_partition_m8_metal (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels
   dfe_top_m8_metal: SIGNOFF PASS dfe_top_m8_metal: 33 passed; not applicable: rebuilt

Both grade partitions fail the mutant bar, as in run r05:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 923 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   FAIL  mutants      1 of 2 items passed, 848 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

The survivors are the same five at both, 12, 14, 15, 22 and 32. The
specification, section 16.7, gives why no port of the top shows them, and
which of those reasons the project's proofs cover (run f01). Every other
bar passed at all eight configurations.

4 Hand-off
==========

``make handoff`` then built every view of both ECO levels, both grade
levels and both revised levels (GDS, LEF, Liberty and SPEF at three
corners, netlist and stand-alone SDC of both modes) in 929 s, and all 48
checks of its twelve SDC files passed. The functional SDC of the revised
levels gives at the slow corner:

.. code-block:: text

   PASS  timing      build/handoff/partition_m8_metal/dfe_partition.sdc times as constraints/dfe_partition.sdc, slack slow setup 0.5284 hold 0.2150 tns 0.0000
   PASS  timing      build/handoff/top_m8_metal/dfe_top.sdc times as constraints/dfe_top.sdc, slack slow setup 0.5964 hold 0.2840 tns 0.0000

5 Rebuilt layouts
=================

Every DEF, netlist, parasitics file, abstract and timing view of the
released levels (frozen partition and top, both ECOs), 110 files in all,
is byte for byte that of a clean-clone build of 1456831, whose same files
equal those of run r05's build, and the GDS files are equal with the dates
of their library and cell records set to zero. Release 1.0.1 is therefore
unchanged by release 1.2. The final DEF, netlist, parasitics and GDS (dates
zeroed) of the grade's base and revised levels equal those of the builds
of runs g41, g51, m03 and m11, so the figures of those records stand for
the release.

6 First attempt
===============

A first run of ``make -j 3 signoff`` on a clean clone of 1456831 signed off
the six earlier configurations, built both revised levels and then stopped
in ``metal-checks``, which found no drop report of either revision. The
rule that runs the grade's and the revision's sign-off named
``CONFIGS_METAL`` before the Makefile set it, so make gave the revision's
two sign-off targets no recipe and skipped both runs. Commit e605147 sets
the list ahead of the rule. That build gave the same layouts as this run.
In it, the revised partition's whole run (SIGNOFF PASS, 32 checks) and its
release run (mutants failed, 83.3%) were made once the Makefile was fixed.

7 Not run
=========

CI was not run during the release. ``make release-verdicts`` was not run
as one command, since its runs were made one by one as above. The kit's
extra DRC rules and density are off at the grade levels, as in the
released configurations.
