.. ===========================================================================
.. r05-release-1.1.rst : release 1.1 from a clean clone
.. ===========================================================================

==================================
r05 Release 1.1 from a clean clone
==================================

1 Run
=====

``make -j 3 signoff`` ran on a clean clone of commit 3d70bbe, placed beside
the specification's locked limits so that ``lock`` was judged, with an
empty build folder and no change pulled in during the run. It built the
released partition and top, both ECOs, the grade partition and the grade
top from the sources, with every view, and ran the whole sign-off command
on all six configurations. It ended without an error after 94 minutes:

.. code-block:: text

   SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS dfe_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS dfe_top_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS dfe_partition_m8: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dfe_top_m8: 32 passed; not applicable: frozen, rebuilt

``lock`` passed in each configuration, and ``goals`` now also judges the
grade's outlines (die area at most 1,751,200 and 9,898,700 um2):

.. code-block:: text

   figures: die_area_um2=1.7512e+06 (dfe_partition_m8), 9.8987e+06 (dfe_top_m8)

The own checks of the graph passed on all six layouts, except the
partition ECO's utilization, which stands in ``signoff/pending`` and which
the graph printed as open. The grade's lines:

.. code-block:: text

   PASS  outline-m8
   PASS  utilization          51.5% (target 52%): 649660 um2 of cells over 1261999 um2 of core less macros
   PASS  hold_area            2.35% (under 10%): 2099 hold cells, 15265 um2 of 649660 um2 of standard cells
   PASS  hold_area            0.52% (under 10%): 458 hold cells, 3469 um2 of 671303 um2 of standard cells
   PASS  sum_VDD              0.1533% over both levels, at most 3.0%
   PASS  sum_VSS              0.1537% over both levels, at most 3.0%
   SCAN PASS 4 chains of partition, 1317 shift cycles
   XCHECK PASS control state known over 18466 core cycles after reset
   FIGURE max_release_latency 38
   PASS  setup                +0.807 ns, u_partition3/u_gain_correction.product_sum_top[14]$_DFF_P_/Q to ...
   PASS  hold                 +0.047 ns, scan_in[1] to u_scatter_estimator.stage2_high[35]$_DFF_P_/SCD
   GATESIM PASS every run on build/top_m8/final/dfe_top.v build/partition_m8/final/dfe_partition.v

2 Release bars
==============

Each configuration was run whole with ``--release`` in the same clone
(``make release-CONFIG``, five cores each, two at a time), each started as
soon as its plain run had ended, which gives the runs of ``make
release-verdicts`` without waiting for the whole graph. The last run ended
112 minutes after the graph began:

.. code-block:: text

   dfe_partition: SIGNOFF PASS dfe_partition: 31 passed; not applicable: frozen, rebuilt, levels
   dfe_top: SIGNOFF PASS dfe_top: 32 passed; not applicable: frozen, rebuilt
   dfe_partition_eco: SIGNOFF PASS dfe_partition_eco: 32 passed; not applicable: rebuilt, levels
   dfe_top_eco: SIGNOFF PASS dfe_top_eco: 33 passed; not applicable: rebuilt
   dfe_partition_m8: SIGNOFF FAIL dfe_partition_m8 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   dfe_top_m8: SIGNOFF PASS dfe_top_m8: 32 passed; not applicable: frozen, rebuilt

The grade partition fails one bar, as run g31 found on the sources alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 956 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

Its survivors are 12 (``leakage_valid`` not reset), 14 (the grid locator's
sign bit, proved equivalent by ``make prove-grid-sign``), 15 (the lost
relaunch), 22 (the interpolator's row sum 2 enable, proved equivalent by
``make prove-pair-spacing`` and ``make prove-sum-enable``) and 32
(``bus_ready`` not reset). The specification, section 16.7, gives why no
port of the top shows 12, 15 or 32. Those three reasons rest on reading
the RTL and were neither proved nor measured in simulation. Counted by the
top's bench alone, the grade partition's coverage is 99.2% of lines and
99.1% of branches, and its control mutants pass.

3 Hand-off
==========

``make handoff`` then built every view of both ECO levels and of both grade
levels (GDS, LEF, Liberty and SPEF at three corners, netlist and
stand-alone SDC of both modes) in 617 s, and all 32 checks of its eight SDC
files passed. The grade's functional SDC gives at the slow corner:

.. code-block:: text

   PASS  timing      build/handoff/partition_m8/dfe_partition.sdc times as constraints/dfe_partition.sdc, slack slow setup 0.8081 hold 0.3139 tns 0.0000
   PASS  timing      build/handoff/top_m8/dfe_top.sdc times as constraints/dfe_top.sdc, slack slow setup 1.0387 hold 0.2358 tns 0.0000

4 Rebuilt layouts
=================

The DEF, netlist, parasitics, abstract and timing views of every released
level (frozen partition and top, both ECOs) and of the grade partition are
byte for byte those of run r04, whose released levels equal a build of
104d835, and their GDS files are equal with the dates of their library and
cell records set to zero. The grade top's DEF, netlist, parasitics and GDS
(with dates zeroed) are those of run g15, and every view of the grade's
hand-off equals that of ``make handoff-m8`` on the g15 build. Release 1.0.1
is therefore unchanged by release 1.1.

5 Against the grade's first sign-off
====================================

The table compares the grade's figures with run g22, slow corner for setup
and fast corner for hold. The partition is unchanged; the top carries the
strap change of run g15.

=====================================  ================  ================
Item                                   g22               r05
=====================================  ================  ================
Partition setup / hold (ns)            +0.831 / +0.089   +0.831 / +0.089
Top setup / hold (ns)                  +1.168 / +0.061   +0.970 / +0.063
Top global-route overflow (edges)      89                18
Top hold cells                         0.23%             0.52%
Top IR drop, VDD                       0.120%            0.120%
Flat timing setup / hold (ns)          +0.807 / +0.015   +0.807 / +0.047
Top power, workload (mW)               57.22             57.23
Checks passed, plain runs              28 and 31         30 and 32
=====================================  ================  ================

The partition gains ``goals`` and ``lock`` against run g22, and the top
``lock``.

6 Not run
=========

CI ran on a clean clone of commit 3d70bbe with an empty HOME while ``make
signoff`` ran on the same machine, and passed all 40 steps in 18 minutes
15 seconds. The kit's extra DRC rules and density are off at both grade
levels, as in the released configurations.
