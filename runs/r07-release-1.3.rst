.. ===========================================================================
.. r07-release-1.3.rst : release 1.3 from a clean clone
.. ===========================================================================

==================================
r07 Release 1.3 from a clean clone
==================================

1 Run
=====

``make -j 3 signoff`` ran on a clean clone of commit f891285 placed beside
the specification's locked limits, so that ``lock`` was judged, with an
empty build folder and no change pulled in during the run. It built the
released partition and top, both ECOs, the grade's base partition and top
with their spare cells, revision A of both grade levels and revision B of
the grade top from the sources, with every view, and ran the whole
sign-off command on all nine configurations. It started at 00:50 and ended
without an error after 135 minutes:

.. code-block:: text

   SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dfe_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dfe_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS dfe_partition_m8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dfe_top_m8: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS dfe_partition_m8_metal: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dfe_top_m8_metal: 33 passed; not applicable: rebuilt
   SIGNOFF PASS dfe_top_m8_metal_b: 33 passed; not applicable: rebuilt

The figures of the plain runs, the worst setup and hold slack over every
mode and corner, are listed below.

=============================  ============  ============  =========  ==========
Configuration                  Setup (ns)    Hold (ns)     Power mW   M pairs/s
=============================  ============  ============  =========  ==========
``dfe_partition``              +0.805        +0.108        10.19      67.43
``dfe_top``                    +1.211        +0.067        51.40      67.43
``dfe_partition_eco``          +0.149        +0.029        11.12      67.43
``dfe_top_eco``                +0.760        +0.106        55.59      67.43
``dfe_partition_m8``           +0.639        +0.043        11.42      94.41
``dfe_top_m8``                 +0.655        +0.051        58.91      94.41
``dfe_partition_m8_metal``     +0.638        +0.043        11.43      94.41
``dfe_top_m8_metal``           +0.657        +0.051        58.92      94.41
``dfe_top_m8_metal_b``         +0.657        +0.051        58.93      94.41
=============================  ============  ============  =========  ==========

The greatest release latency is 38 cycles at every level. Sign-off's frozen
check of revision B gave cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 22, with base layers, ports, pins, pin
order, outline, clock tree, Metal5, Via4, TopMetal1, TopVia1, TopMetal2 and
TopVia2 unchanged. Its ``record`` check, which reads the figures committed
from run m21, passed.

2 Own checks
============

The graph's own checks passed on all nine layouts. The partition ECO's
utilization (58.6%) failed and stands in ``signoff/pending``, and the graph
printed it as open. The grade's checks passed 11 of 11, revision A's
``metal-checks`` 14 of 14 and revision B's ``metal-b-checks`` 14 of 14,
among them:

.. code-block:: text

   PASS  masks         against revision A's top, revision B re-makes Metal2 (10/0), Via1 (19/0), Via2 (29/0), Metal3 (30/0), Via3 (49/0), Metal4 (50/0)
   PASS  spare_flops   the spare flops in use are those of the edit: spare_34_dfrbp_0
   PASS  paired stream, 8 multipliers, 100 link resets
   PROBE FAIL: order FIFO written with 64 of 64 entries taken, code 6, in link reset 27 (core cycle 5214)

The last line comes from the probe on the base top's netlist, the fault
that the probe on revision B's netlist must pass against.

3 Release bars
==============

Each configuration was run whole with ``--release`` in the same clone
(``make release-CONFIG``, five cores each, two at a time), each started as
soon as its plain run had ended. These are the runs that ``make
release-verdicts`` makes, started without waiting for the whole graph.
The last ended at 03:22, 152 minutes after the graph began:

.. code-block:: text

   dfe_partition: SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   dfe_top: SIGNOFF PASS dfe_top: 32 passed; not applicable: frozen, rebuilt
   dfe_partition_eco: SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   dfe_top_eco: SIGNOFF PASS dfe_top_eco: 33 passed; not applicable: rebuilt
   dfe_partition_m8: SIGNOFF FAIL dfe_partition_m8 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   dfe_top_m8: SIGNOFF PASS dfe_top_m8: 32 passed; not applicable: frozen, rebuilt
   dfe_partition_m8_metal: SIGNOFF FAIL dfe_partition_m8_metal (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels
   dfe_top_m8_metal: SIGNOFF PASS dfe_top_m8_metal: 33 passed; not applicable: rebuilt
   dfe_top_m8_metal_b: SIGNOFF PASS dfe_top_m8_metal_b: 33 passed; not applicable: rebuilt

Both grade partitions fail the mutant bar at 83.3% (25 of 30), with the
same five survivors, 12, 14, 15, 22 and 32, as in releases 1.1 and 1.2.
Every other bar passed at all nine configurations.

4 Hand-off
==========

``make handoff`` then built every view of both ECO levels, both grade
levels, both levels of revision A and revision B's top (GDS, LEF, Liberty
and SPEF at three corners, netlist and stand-alone SDC of both modes) in
17 minutes, and all 56 checks of its fourteen SDC files passed. Revision
B's views are in ``build/handoff/top_m8_metal_b``, with their sources and
checksums in ``sources_m8_metal_b.txt`` and ``SHA256SUMS_m8_metal_b``. Its
SDC gives:

.. code-block:: text

   PASS  timing      build/handoff/top_m8_metal_b/dfe_top.sdc times as constraints/dfe_top.sdc, slack slow setup 0.5964 hold 0.2840 tns 0.0000
   PASS  timing      build/handoff/top_m8_metal_b/dfe_top_shift.sdc times as constraints/dfe_top_shift.sdc, slack slow setup 5.8906 hold 0.2841 tns 0.0000

5 Rebuilt layouts
=================

Every DEF, netlist, parasitics file, abstract and timing view of the
released levels (frozen partition and top, both ECOs), 112 files, is byte
for byte that of the build of release run r06, and their 8 GDS files are
equal by ``strmcmp``. Release 1.0.1 is therefore unchanged by release 1.3.
The final files and views of the grade's base and revision A levels, 34
files and 4 GDS, equal those of run r06, so release 1.2 is unchanged too.
Revision B's final DEF, netlist, GDS, reference, parasitics and views equal
those of the development build of run m21.

6 First attempt
===============

A first run of ``make -j 3 signoff`` on a clean clone of 00c9b24 stopped
within 13 minutes in the changed-path timing of revision B, which read the
base top's corner parasitics before the grade's own checks had written
them. The development build had held a copy of them. Commit f891285 makes
revision B extract the base's parasitics into its own folder, and this
run started again from an empty build folder.

7 Not run
=========

CI ran on a separate clean clone of f891285 while the graph ran, at a
lower priority, and passed all 62 steps with an empty HOME, in 1,874 s,
since it shared the machine. After the run it passed all 62 steps again
on a fresh clean clone of f891285 with an empty HOME in 882 s. An earlier CI run on 00c9b24 was stopped when
the first attempt's processes were stopped, and its result is not used.
``make release-verdicts`` was not run
as one command, since its runs were made one by one as above. The kit's
extra DRC rules are off at the grade levels, as in the released
configurations.
