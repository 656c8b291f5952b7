.. ===========================================================================
.. g01-grade-first-layout.rst : first layout of the grade partition
.. ===========================================================================

==============================================
g01 First layout of the eight-multiplier grade
==============================================

1 Run
=====

The partition was synthesized at 8 multipliers on the updated kit and laid
out to global routing on the planned outline of 1,500.00 x 1,213.38 um
(``make partition_m8-grt`` with ``flow/partition_m8/config.mk`` of commit
a426c9b, before its outline was changed). The settings are the released
partition's, with the margins of the grade: 0.05 ns of setup and 0.02 ns of
hold, and 0.15 ns of hold at the SRAM inputs. The layout ran at 8 threads.

2 Cells against the plan
========================

Synthesis gives exactly the counts of run m02, since the RTL, the kit and
the script are the same. The latest path at synthesis again runs through one
interpolator lane's multiplier.

.. code-block:: text

   Note: [FLOW-040] 37064 cells, 4243 of them registers, area 1006017.2; the clock of 8.47 ns is
         met with 0.10 ns to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_bicubic_interpolator/g_lane[1].operand_weight[1]$_DFF_P_/Q
         to u_bicubic_interpolator/g_lane[1].product[29]$_DFF_P_/D

The plan's figures and the synthesized netlist compare as follows
(``scripts/unit_size.py``, cells without macros).

==========================  ==========  ==========
Item                        Plan (m02)  g01
==========================  ==========  ==========
Cells                       37,059      37,059
Registers                   4,243       4,243
Clock gates                 126         126
Area (um2)                  537,035     537,035
==========================  ==========  ==========

3 Placement and timing
======================

The placed timing at the slow corner (scan flops, clock gates, 5% derates
and the setup uncertainty in, ideal clock) met the period. The latest path
is the reset into the partition input, and the worst lane multiplier keeps
0.755 ns, so no lane needs a further pipeline stage.

.. code-block:: text

   slack  depth  startpoint -> endpoint
   0.716     24  rst_core_n -> u_partition_input.relaunched$_DFF_PN0_/RESET_B
   0.755     38  u_bicubic_interpolator.g_lane[7].operand_weight[1]$_DFF_P_/Q
                   -> u_bicubic_interpolator.g_lane[7].product[29]$_DFF_P_/D

Global routing resolved its first overflow (2,166 tracks on 1,299 edges) in
six extra passes, and ended with setup at +0.78 ns.

4 Utilization and outline
=========================

The project's floorplan check read the outline well below the
specification's 52%.

.. code-block:: text

   placed         47.2% (target 52%): 627935 um2 of cells over 1330487 um2 of core less macros
   global route   48.8% (target 52%): 648833 um2 of cells over 1330487 um2 of core less macros

The plan had sized the outline with the routed-to-synthesized ratio of the
kit-update ECO (1.2865). That layout carried a repair to the released 0.3 ns
setup margin and two-cell replacements of the banned cells. The grade has
neither, and its ratio at global route is 648,833 / 537,035 = 1.208.
Detailed routing adds little after global routing (run u06: +114 um2).

The outline was therefore sized again from the global-route area, aimed at
51.5% so that routing keeps some room under the limit. The aspect rule of
the plan stands (P = 1.28 H - 52.31).

.. code-block:: text

   free core     648,833 / 0.515          = 1,259,870 um2
   core          1,259,870 + 468,982      = 1,728,852 um2
   (1.28 H - 60.00) (H - 7.56) = 1,728,852   H = 1,189.56 um
   rows          315 x 3.78               = 1,190.70 um
   P             1.28 x 1,189.56 - 52.31  = 1,470.33 um  ->  3,064 sites = 1,470.72 um
   core          1,463.04 x 1,183.14      = 1,730,981 um2
   less macros   1,730,981 - 468,982      = 1,261,999 um2
   utilization   648,833 / 1,261,999      = 51.4%
   west column   1,463.04 - 40 - 833.28   =   589.76 um

The two outlines compare as follows.

==============================  ===================  ===================
Item                            Plan                 Corrected
==============================  ===================  ===================
Outline (um)                    1,500.00 x 1,213.38  1,470.72 x 1,190.70
Sites by rows                   3,125 x 321          3,064 x 315
Core less macros (um2)          1,330,487            1,261,999
West column (um)                619.04               589.76
Signal pin zone, southern 40%   485.35 um            476.28 um
==============================  ===================  ===================

The grade top's die follows from the abstract by the top's rules, so it
shrinks to 3,979.68 x 2,487.30 um (the height rule sets the width).

5 Not run
=========

This run stopped at global routing and was not routed. No sign-off check
was run on it.
