.. ===========================================================================
.. r09-release-1.5.rst : release 1.5 from a clean clone
.. ===========================================================================

==================================
r09 Release 1.5 from a clean clone
==================================

1 Run
=====

``make -j 3 signoff SIGNOFF_RECORD="dfe_top dfe_top_eco dfe_top_m8
dfe_top_m8_metal"`` ran on a clean clone of commit 798150b placed beside
the specification's locked limits, with an empty build folder, from 17:40.
The four tops are new layouts, since the merger's entries and the
three-beat collector's stage register change the top's netlist at both
grades (run q02), so their runs renewed their main figures in
``runs/signoff.csv``.

The first pass built all eight levels and signed off ``dfe_partition``
and ``dfe_partition_eco``, and stopped at the six-multiplier top. Its
sign-off failed one item of its faults check:

.. code-block:: text

   FAIL  faults       12 of 13 items passed, 21 s
           fail latency_delay: the command exited with 0 and did not print 'LATENCY FAIL: pair released'

The planted four cycles before the output register gave 41 cycles from the
release, now that the mended top takes 37 at the full rate, so the latency
check rightly passed it. Commit dac3d53 plants six cycles (43, caught, while
the testbench's port bound of 46 still passes), and the clone was pulled to
it. No source of any layout changed.

Invoking the graph again re-merged the six-multiplier partition's GDS file,
since the flow's merge rule always runs, and the new file (same layout, new
date) no longer matched the hash in the partition's sign-off report. The
partition's sign-off was therefore run again on that file, and the grade
partition's with it after ``make grade-partition``; both passed with the
figures of the first pass. The rest of the graph then ran with those two
partitions' and the partition ECO's steps held (``make -j 3 signoff -o
frozen-partition -o eco-partition -o grade-partition -o kit -o
signoff-dfe_partition -o signoff-dfe_partition_eco -o
signoff-dfe_partition_m8``), from 18:38 to 19:22. It rebuilt the four tops
and revision A's partition from their unchanged sources, signed off the
four tops and revision A's partition and ran every own check.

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

The figures of the plain runs, the worst slack over every mode and corner,
are listed below against run r08.

=============================  ==================  ==================  ==============  ==========
Configuration                  Setup (ns)          Hold (ns)           Power mW        M pairs/s
                               r08 / r09           r08 / r09           r09
=============================  ==================  ==================  ==============  ==========
``dfe_partition``              +0.805 / +0.805     +0.108 / +0.108     10.19           67.42
``dfe_top``                    +1.523 / +1.254     +0.034 / +0.049     51.70           67.42
``dfe_partition_eco``          +0.149 / +0.149     +0.029 / +0.029     11.12           67.42
``dfe_top_eco``                +1.033 / +0.787     +0.121 / +0.122     55.89           67.42
``dfe_partition_m8``           +0.639 / +0.639     +0.043 / +0.043     11.43           94.40
``dfe_top_m8``                 +1.229 / +1.184     +0.097 / +0.060     58.80           94.40
``dfe_partition_m8_metal``     +0.638 / +0.638     +0.043 / +0.043     11.43           94.40
``dfe_top_m8_metal``           +1.228 / +1.186     +0.097 / +0.060     58.80           94.40
=============================  ==================  ==================  ==============  ==========

The tops synthesize to 20,196 cells at 6 multipliers and 24,198 at 8
(19,765 and 23,956 in r08). The top bench's latency from the input
transfer is 38 cycles at every level, and the workload figures read 67.42
and 94.40 M pairs/s (67.43 and 94.41 in r08). The kit-update ECO of the new
top left none of the frozen top's 4,860 banned cells.

2 Own checks
============

The own checks passed on all eight layouts, apart from the partition ECO's
utilization (58.6%), which stands in ``signoff/pending`` and which the graph
printed as open: ``frozen-checks``, ``eco-checks``, ``grade-checks`` 12 of
12 and ``metal-checks`` 15 of 15, the order FIFO probe on every routed
top's netlist among them (greatest occupancy 43 and 44). Revision A's top
DEF equals the base top's byte for byte, and against the base its GDS
differs on Metal2 to Metal4 and Via1 to Via3 at both levels.

==========================================  ===============  ===============  ===============  ===============
Check                                       Frozen           ECO              Grade            Revision A
==========================================  ===============  ===============  ===============  ===============
Flat setup / hold (ns)                      +0.828 / +0.062  +0.051 / +0.033  +0.529 / +0.015  +0.528 / +0.015
Latency check, low rate / full rate         37 / 37          unchanged RTL    36 / 37          36 / 37
Top hold cells, share of cell area          0.16%            1.52%            0.17%            0.17%
Static drop, partition and top (VDD)        0.049%, 0.108%   0.053%, 0.117%   0.036%, 0.123%   0.036%, 0.123%
==========================================  ===============  ===============  ===============  ===============

The global route of the six-multiplier top ends with 12 gcell edges over
the adjusted capacity (11 in r08), and the grade top's with 30 (116 in
r08), each with free tracks, which detailed routing clears. The grade top's
spares are 621 cells in 47 clusters, 1.06% of its standard-cell area, and
its routed-hold repair after detailed routing passed. The grade's flat hold
of +0.015 ns is a scan-shift path at the fast corner (``scan_in[2]`` to a
scatter sum's scan input).

3 Release bars
==============

Each configuration was run whole with ``--release`` in the same clone
(``make release-CONFIG``), after the graph, two or three at a time:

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
same five survivors as in releases 1.1 to 1.4. Every other bar passed.

The tops' mutant draws at both grades leave a new control survivor,
partition 0's ``result_valid`` stuck at 0 in the west collector's start
term, which costs each of partition 0's results one cycle in the stage
register while the stream is free. It stays within the 42-cycle bound, so
the locked bench and the latency check pass it; commit 855c96d adds ``make
latency-uncontended``, which holds the low-rate latency to 37 and 36 cycles
and fails on a copy with that change (``make fault-west_start_late``). The
tops' control scores are 85% (17 of 20), against 90% in run r08.

4 Rebuilt layouts and hand-off
==============================

The four partitions' final files and views (43 files) equal release 1.4's
byte for byte, against the build of run r08 kept on the same machine, and
their GDS files differ only in their dates (``strmcmp`` exited with 0 for all four).

``make handoff`` built every view of both ECO levels, the grade and
revision A in 789 s, after the graph, and all 48 checks of the twelve
hand-off SDC files passed (12 each of the helper, link, readback and timing
checks).

5 Not run
=========

``make release-verdicts`` was not run as one command; each configuration's
release run was made after its plain run, two or three at a time. CI ran on
a separate clean clone of ab0c266 with an empty HOME, at a lower priority
while the release runs went on, and passed all 73 steps in 1,602 s, and on
a clean clone of 2bb1638, which holds every source and test of the release,
in 872 s with the machine otherwise idle. The
packet phase probe runs on the RTL only, not on the routed netlists. The
first pass's sign-off of the six-multiplier top, and the first sign-off runs
of the two partitions whose GDS files were merged again, are superseded and
not used. The kit's extra DRC rules are off at every level, as in earlier
releases.
