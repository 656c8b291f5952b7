.. ===========================================================================
.. r08-release-1.4.rst : release 1.4 from a clean clone
.. ===========================================================================

==================================
r08 Release 1.4 from a clean clone
==================================

1 Run
=====

``make -j 3 signoff SIGNOFF_RECORD="dfe_top dfe_top_eco dfe_top_m8
dfe_top_m8_metal"`` ran on a clean clone of commit 337b299 placed beside
the specification's locked limits, with an empty build folder. The four
tops are new layouts, since the invalidate fold changes the top's netlist,
so their runs renewed their main figures in ``runs/signoff.csv``. The
graph started at 12:25 and built every level from the sources.

It stopped after 103 minutes in the grade's own checks. The flat check of
the grade top failed at the fast corner, in both modes:

.. code-block:: text

   FAIL  hold                 -0.000 ns, scan_in[0] to u_stream_decoder.buffer[12][28]$_DFF_P_/SCD; TNS -0.000 ns

The end read -0.0002 ns, the only one under 0.08 ns. The repair after
global routing had left it at +0.100 ns, and detailed routing took it to
+0.02 ns in the flow's own timing. Sign-off had read +0.046 ns of hold for
the whole top. A hold margin of 0.15 ns at that repair, tried on the
development build, took 570 hold buffers against 37 and 523 overflow edges
against 116, and was not adopted. Commit fe643af adds a step after
detailed routing of the grade top that extracts the routed wiring as the
flat check does, repairs the ends under 0.05 ns and routes again only the
nets of the new buffers (flow/scripts/top_routed_hold.tcl).

The clone was pulled to fe643af, and the grade top and revision A's top
were built again, signed off with their figures renewed, and checked. The
other six levels' layouts, sign-off runs and checks stand from the first
pass, since fe643af changes only the grade top's flow. Rebuilding the
grade top remade the grade partitions' GDS files with a new date and equal
contents (``strmcmp``). The top's LVS check then found no sign-off of that
file, so the signed-off files, which the hand-off had copied unchanged,
were put back (their sha256 equal the partitions' sign-off reports'), and
the grade top's sign-off ran again.

The verdicts of the plain runs, the last of each configuration, are:

.. code-block:: text

   SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dfe_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dfe_top_eco: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS dfe_partition_m8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dfe_top_m8: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS dfe_partition_m8_metal: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dfe_top_m8_metal: 32 passed; not applicable: rebuilt, record

``record`` is not applicable where a run writes its figures, and the
release bars below judge it against the committed file. The figures of the
plain runs, the worst slack over every mode and corner, are listed below.

=============================  ============  ============  =========  ==========
Configuration                  Setup (ns)    Hold (ns)     Power mW   M pairs/s
=============================  ============  ============  =========  ==========
``dfe_partition``              +0.805        +0.108        10.19      67.43
``dfe_top``                    +1.523        +0.034        51.24      67.43
``dfe_partition_eco``          +0.149        +0.029        11.12      67.43
``dfe_top_eco``                +1.033        +0.121        55.42      67.43
``dfe_partition_m8``           +0.639        +0.043        11.42      94.41
``dfe_top_m8``                 +1.229        +0.097        58.90      94.41
``dfe_partition_m8_metal``     +0.638        +0.043        11.43      94.41
``dfe_top_m8_metal``           +1.228        +0.097        58.91      94.41
=============================  ============  ============  =========  ==========

Against release 1.3 the six-multiplier top gains 0.312 ns of setup and
loses 0.033 ns of hold, and the grade top gains 0.574 ns and 0.046 ns. The
greatest bench latency is 38 cycles at every level. The kit-update ECO of
the new top left none of the frozen top's 4,779 banned cells (``make
eco-identity-top``).

2 Own checks
============

The own checks passed on all eight layouts, apart from the partition ECO's
utilization (58.6%), which stands in ``signoff/pending`` and which the
graph printed as open: ``frozen-checks``, ``eco-checks`` (with the
identity of each ECO and its frozen layout), ``grade-checks`` 12 of 12
and ``metal-checks`` 15 of 15. Among them, the order FIFO probe on each
routed top's netlist and the grade top's flat check after fe643af:

.. code-block:: text

   PASS  probe-order-fifo-gates-top_m8
   PASS  probe-order-fifo-gates-top_m8_metal
   PASS  hold                 +0.090 ns, u_partition0/u_calibration_table.g_bank[2].g_capture[0].captured[22]$_DFF_P_/Q to u_partition0/u_bicubic_interpolator.g_lane[0...
   PASS  layers        against the base, the top differs on 10/0 (Metal2) 19/0 (Via1) 29/0 (Via2) 30/0 (Metal3) 49/0 (Via3) 50/0 (Metal4) ...

Flat timing gave setup +0.828 and hold +0.043 ns on the frozen levels,
+0.051 and +0.033 ns on the ECO levels, +0.529 and +0.090 ns on the grade
and +0.528 and +0.090 ns on revision A. The grade top's repair after
detailed routing added 160 hold buffers and routed 303 nets again with 0
violations (327 hold cells in all, 0.36% of the top's cell area). Its
global route, which the repair follows, keeps 116 overflow edges (run
g52), and the six-multiplier top has 11. The grade top's spares are 634
cells in 48 clusters, 1.10% of its standard-cell area.

3 Release bars
==============

Each configuration was run whole with ``--release`` in the same clone
(``make release-CONFIG``, the runs that ``make release-verdicts`` makes),
each as its plain run had ended, and the grade tops' after the second
pass:

.. code-block:: text

   dfe_partition: SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   dfe_top: SIGNOFF PASS dfe_top: 32 passed; not applicable: frozen, rebuilt
   dfe_partition_eco: SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   dfe_top_eco: SIGNOFF PASS dfe_top_eco: 33 passed; not applicable: rebuilt
   dfe_partition_m8: SIGNOFF FAIL dfe_partition_m8 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   dfe_top_m8: SIGNOFF PASS dfe_top_m8: 32 passed; not applicable: frozen, rebuilt
   dfe_partition_m8_metal: SIGNOFF FAIL dfe_partition_m8_metal (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels
   dfe_top_m8_metal: SIGNOFF PASS dfe_top_m8_metal: 33 passed; not applicable: rebuilt

Both grade partitions fail the mutant bar at 83.3% (25 of 30), with the
same five survivors as in releases 1.1 to 1.3. Every other bar passed. The
revised partition's release run read its GDS as remade in the second pass,
before the signed-off file was put back; the two are equal by ``strmcmp``.

4 Rebuilt layouts and hand-off
==============================

The four partitions' final files and views, 46 files, equal byte for byte
those of a build of release 1.3's commit f891285 made on the same machine,
and their GDS files are equal by ``strmcmp``. The four tops equal the
development build, made from the RTL before the change of the checks, for
the frozen top, the top ECO and the first pass of the grade top, so that
change moved no layout.

``make handoff`` built every view of both ECO levels, the grade and
revision A in 1,156 s, and ``make handoff-m8 handoff-m8-metal`` built the
grade's and revision A's again after the second pass in 676 s. All 48
checks of the twelve SDC files passed, 16 in the first and 32 in the
second. The views of the first pass equalled the development build's
(GDS by ``strmcmp``).

5 Not run
=========

CI ran on a separate clean clone of 337b299 with an empty HOME, at a lower
priority while the graph ran, and passed all 65 steps in 2,629 s. On a
fresh clean clone of bc3cc3b, which holds fe643af and the records, it
passed all 65 steps with an empty HOME in 775 s. ``make release-verdicts`` was not run as one command,
since its runs were made one by one as above. The first pass's grade top,
its sign-off and its release run are superseded by the second pass and
not used. The kit's extra DRC rules are off at every level, as in earlier
releases.
