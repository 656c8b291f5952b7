.. ===========================================================================
.. g22-grade-signoff.rst : first whole sign-off of the eight-multiplier grade
.. ===========================================================================

======================================================
g22 First whole sign-off of the eight-multiplier grade
======================================================

1 Run
=====

Both grade levels were built again from the committed files in one build
folder, and the whole sign-off command ran on each, the partition first,
because the top's ``levels`` check reads the partition's verdict. The
layouts were made by ``make grade-partition`` (commit cf462b3's flow, the
updated kit, 8 threads) and ``make -o kit-update top_m8-finish top_m8-views``
on the grade RTL frozen at a9f3849 (8 threads). The partition's DEF and
abstract are byte for byte those of run g02, and the top's netlist that of
run g13.

Each configuration ran twice. The first run of the partition
(``signoff run signoff/dfe_partition_m8.toml -j 6``) passed every check but
``record``, which has no row for a new configuration until a run writes it.
Each level was then run whole with ``--record`` (``-j 8`` for the partition,
``-j 12`` for the top), which wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL dfe_partition_m8 (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS dfe_partition_m8: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS dfe_top_m8: 31 passed; not applicable: frozen, rebuilt, record

The grade's limits were judged in both runs by ``lock``. The runs did not
apply the release bars, which belong to the grade's release.

2 Figures
=========

The main figures of the two runs are listed below.

=================================  ==============================  ==============================
Figure                             ``dfe_partition_m8``            ``dfe_top_m8``
=================================  ==============================  ==============================
Setup, worst (func, slow)          +0.831 ns                       +1.168 ns
Hold, worst (func, fast)           +0.089 ns                       +0.061 ns
Throughput, workload               94.41 M pairs/s                 94.41 M pairs/s
Latency, testbench                 38 cycles                       38 cycles
Cells, synthesized                 37,059                          23,674
Standard-cell area                 649,660 um2                     669,472 um2
Outline                            1,470.72 x 1,190.70 um          3,979.68 x 2,487.30 um
Power, workload                    11.08 mW                        57.22 mW
Static IR drop, worst rail         0.037%                          0.120%
DRC violations                     0                               0
Lines and branches covered         99.5% and 99.6%                 99.1% and 97.9%
Mutants, all and control           90.0% and 100%                  90.0% and 90.0%
Gate-level runs                    18 of 18                        18 of 18
=================================  ==============================  ==============================

The worst paths are these:

.. code-block:: text

   dfe_partition_m8  setup  u_channel_table.u_sram.u_macro -> u_channel_table.read_data[35]              +0.8314
   dfe_partition_m8  hold   u_bicubic_interpolator.g_lane[4].operand_weight[2]
                              -> u_bicubic_interpolator.g_lane[5].operand_weight[6]                       +0.0886
   dfe_top_m8        setup  u_east_merger.cross_ready1 -> u_pair_dealer.g_west_queue[0].u_tail_gate.u_gate  +1.1678
   dfe_top_m8        hold   scan_in[1] -> u_scatter_estimator.stage2_high[35]                            +0.0615

The partition's latest path is the channel table's read into its capture
register, as in the released partition. The lane multipliers, which the
synthesis estimate put 0.10 ns from the period, keep more than 0.7 ns, so
no lane was pipelined further. The top's ``gatesim`` passed through the
wrapper bench at ``dfe_top_m8_tb.bench.dut``, and the partition's at
``dfe_top_m8_tb.bench.dut.u_partition0`` to ``u_partition3``, on the
synthesized and routed netlists.

3 Own checks
============

``make grade-checks`` ran every own check on the same layouts and on the
ir reports of these runs. Every check passed (run g21 lists each one; the
figures of this build are the same, since the layouts are):

.. code-block:: text

   PASS  outline  1470.72 x 1190.70 um (frozen 1470.72 x 1190.70 um) in build/partition_m8/final/dfe_partition.def
   PASS  outline  3979.68 x 2487.30 um (frozen 3979.68 x 2487.30 um) in build/top_m8/final/dfe_top.def
   PASS  utilization          51.5% (target 52%): 649660 um2 of cells over 1261999 um2 of core less macros
   PASS  hold_area            2.35% (under 10%): 2099 hold cells, 15265 um2 of 649660 um2 of standard cells
   PASS  hold_area            0.23% (under 10%): 206 hold cells, 1537 um2 of 669472 um2 of standard cells
   PASS  sum_VDD              0.1542% over both levels, at most 3.0%
   PASS  sum_VSS              0.1537% over both levels, at most 3.0%

4 Release 1.0.1 unchanged
=========================

The frozen levels of release 1.0.1 were rebuilt twice from synthesis to
their hand-off views by ``make frozen-top``: once in a clone of commit
104d835, from which the release was built, and once on commit 44723f4,
which holds the grade's RTL, flow scripts and settings. The synthesized
netlists, routed DEFs, netlists, abstract and timing views of both levels
are byte for byte equal. The GDS files differ only in the dates of their
library and cell records, and are equal with those dates set to zero. The
released configurations' ``lock``, ``design``, ``bench`` and ``mutants``
checks passed in CI on commit 44723f4.

5 Release bars, as a preview
============================

After run r04 both grade configurations were run once with ``--release``
on the same layouts (``-j 6`` each, in folders of their own), to see what
the grade's release will meet. The top passed every bar. The partition
failed one, its mutants counted with the design's own bench alone, since
the partition bench on its own bus does not count at a release:

.. code-block:: text

   SIGNOFF PASS dfe_top_m8: 32 passed; not applicable: frozen, rebuilt
   FAIL  mutants      1 of 2 items passed, 625 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   SIGNOFF FAIL dfe_partition_m8 (not signed off): 28 passed; failed: mutants

The five survivors are ``leakage_valid`` not reset (12), the grid
locator's equivalent mutant (14), the partition input's relaunch (15),
which only the partition bench reaches, and survivor 22 of the
interpolator (a phase bit stuck at one), which shows at no output at 8
multipliers by the schedule, argued but not proved.

6 Not run
=========

The
whole ``make signoff`` graph, which now builds and judges the released
configurations first and the grade after them, was not run end to end
here: its grade steps were run one by one as above. Run r04 then ran the
whole graph on a clean clone. The kit's extra DRC rules and
density are off at the top, as in the released configurations.
