.. ===========================================================================
.. g21-grade-own-checks.rst : own checks on the routed eight-multiplier grade
.. ===========================================================================

===================================================
g21 Own checks on the routed eight-multiplier grade
===================================================

1 Cause
=======

Sign-off judges the grade as it judges the release, and the same targets
are left to the project's own checks: the floorplan targets on the routed
layouts, hold cells, the IR split between the levels, scan shift, the
four-state reset check, the latency bound, flat timing across the hierarchy
and four-state gate-level runs of the top. ``make grade-checks``
(mk/grade_checks.mk) runs each of them alone on the grade's routed layouts
and netlists and prints its verdict with the item lines of its log. ``make
signoff`` runs it after the grade's sign-off runs.

The checks read the layouts below, copied into this build under the same
relative paths. Both were built on the updated kit from synthesis on, and
the top reads the same partition abstract as the checks (identical LEF).

=========  =====  ===============================================  ==============
Level      Run    Files                                            DEF sha1
=========  =====  ===============================================  ==============
partition  g02    build/partition_m8/final, abstract, stage logs   ``c34361ca``
top        g13    build/top_m8/final, stage logs                   ``edc47750``
=========  =====  ===============================================  ==============

2 Checks
========

Every check runs the released script or testbench with the grade's inputs.
The table gives the target that ``grade-checks`` calls and what it changes
against the released check.

=================================  ==========================================
Target                             Inputs at the grade
=================================  ==========================================
``routed-floorplan-partition_m8``  routed partition DEF, grade settings
``routed-floorplan-top_m8``        routed top DEF, grade top settings (die,
                                   keep-out and pin rules of the grade)
``hold-buffers-partition_m8``      routed partition DEF and its stage logs
``hold-buffers-top_m8``            routed top DEF and its stage logs
``ir-split-m8``                    ir folders of the grade's sign-off runs
``scan-shift-m8``                  both routed grade netlists
``xcheck-m8``                      RTL with the grade's define, testbench at
                                   ``MULTIPLIERS`` = 8
``latency-check-m8``               RTL with the grade's define, testbench at
                                   ``MULTIPLIERS`` = 8
``flat-timing-m8``                 both routed grade netlists, corner
                                   parasitics of both levels, Liberty and
                                   LEF of the updated kit
``gatesim-top-m8``                 both routed grade netlists, the bench and
                                   runs of designs/dfe_top_m8.json
=================================  ==========================================

Two checks needed code of their own. At 8 the four-state testbench could
not run unchanged, because the released west stream's registers
(``u_west_collector.beat``, ``u_east_merger.west_complete``) are left
undriven in the packed stream:

.. code-block:: text

   322.0 ns core west_collector unknown: 000000000000xx11
   322.0 ns core east_merger unknown: 00000000000000000000000000xx0

The testbench therefore takes ``MULTIPLIERS`` and samples the registers of
the stream format that it selects. At 8 the west collector's pointers,
credits, ``stream_valid`` and the packed serializer's ``left``, ``slot``,
``restart`` and ``staged`` are sampled, and in the east merger the packed
entries' ``complete``, ``entry_slot``, write and read entries, ``write_beat``,
``left`` and ``slot`` replace ``west_complete``. The run fails at once if the
design's count differs from the testbench's. The gate-level runs now take
the bench's top, files and runs from a design description
(``GATESIM_DESIGN``), so that the grade runs the locked top testbench at 8
through its wrapper, tb/grade/dfe_top_m8_tb.sv.

The grade's flat timing reads corner parasitics of both levels. The
partition's come from its hand-off (the updated rules, each cut layer at
the technology LEF's resistance, 1.12 and 0.88 times the typical
capacitance at slow and fast). The routed top's DEF is extracted the same
way by ``top_m8-corner-parasitics`` (30,140 nets).

3 Results
=========

Every check passed except the IR split, which has no input yet. The table
gives the figures of ``make grade-checks`` on the layouts of section 1.

=============================  ==========  ====================================  =======
Item                           Level       Figure                                Verdict
=============================  ==========  ====================================  =======
Utilization                    partition   51.5% (649,660 um2 over 1,261,999     PASS
                                           um2), target 52%
Floorplan, pins, macros,       partition   every item, 138 pins on the west      PASS
layers, chains                             edge, 4 chains, 4,243 scan flops
Aspect                         top         3,979.68 x 2,487.30 um, 1.600:1       PASS
Channels                       top         39.84 to 39.90 um (at most 40)        PASS
Keep-out cells, blockages,     top         none in the keep-out, 731,308         PASS
wires                                      segments of 30,140 nets read
Pins, layers, chains           top         134 pins on their edges, nothing      PASS
                                           above TopMetal1, 6,816 scan flops
Hold cells                     partition   2.35%: 2,099 cells, 15,265 um2        PASS
Hold cells                     top         0.23%: 206 cells, 1,537 um2           PASS
IR split                       both        no ir report of either level          FAIL
Scan shift                     partition   4 chains of 1,060 and 1,061           PASS
Scan shift                     top         20 chains, 23,788 flops in all        PASS
Four-state reset check at 8    top RTL     18,466 core samples known             PASS
Latency at 8                   top RTL     at most 38 cycles (bound 42)          PASS
Flat setup, func, slow         both        +0.807 ns                             PASS
Flat hold, func, slow          both        +0.127 ns                             PASS
Flat setup, func, fast         both        +3.040 ns                             PASS
Flat hold, func, fast          both        +0.015 ns                             PASS
Flat setup, shift, slow        both        +6.012 ns                             PASS
Gate-level runs at 8           both        9 of 9, workload 94.41 M pairs/s      PASS
=============================  ==========  ====================================  =======

The flat sessions linked 203,652 cells and annotated every net. The worst
setup path lies inside ``u_partition2``, from ``u_gain_correction`` to
``u_crosstalk_filter``. The worst hold path at both corners runs from
``scan_in[1]`` through two hold buffers into a scan data pin of the scatter
estimator, whose func-mode budget is 0 ns. Its +0.015 ns at fast rests on
the top's own extraction at 0.88 times the typical capacitance, and the
grade top's sign-off run reads its worst hold as +0.061 ns (run g13).

.. code-block:: text

   PASS  setup                +0.807 ns, u_partition2/u_gain_correction.product_sum_top[14]$_DFF_P_/Q to u_partition2/u_crosstalk_filter.operand_top[7]$_DFF_P_/D; TNS 0.000 ns
   PASS  hold                 +0.015 ns, scan_in[1] to u_scatter_estimator.stage2_high[35]$_DFF_P_/SCD; TNS 0.000 ns
   PASS  hold_naming          206 holdN cells in the layout, 206 inserted by 2 repairs in 36 stage logs
   XCHECK PASS control state known over 18466 core cycles after reset
   GATESIM PASS every run on build/top_m8/final/dfe_top.v build/partition_m8/final/dfe_partition.v

A first pass on an earlier routed top (build/top_m8/final of 21:46, not
kept) passed every layout check but failed the gate-level runs. Its netlist
held no packed west stream, since it had been synthesized before the grade
RTL reached the top, and the bench at 8 found the rate of the released
stream:

=====================  ===========================  ============================
Gate-level run         Top of 21:46                 Top of run g13
=====================  ===========================  ============================
workload               FAIL, 67.43 M pairs/s        PASS, 94.41 M pairs/s
                       (below 94.0)
resets, both seeds     FAIL, segment 2 ended after  PASS
                       281 results
other six runs         PASS                         PASS
=====================  ===========================  ============================

4 Faults
========

A grade check has a fault of its own only where it runs code that the
released check does not. Both were seen failing:

==========================  ===================  ===========================================
Fault                       Check                Failure
==========================  ===================  ===========================================
xcheck_m8_stage_unreset     xcheck-m8            ``staged`` of the packed serializer held
                                                 unknown through reset: ``core
                                                 west_collector unknown`` at 296.6 ns
gatesim_m8_output_open      gatesim-top-m8       ``out_data[0]`` undriven in a copy of the
                                                 g13 netlist: ``out_data is unknown while
                                                 out_valid is high`` in the workload run
==========================  ===================  ===========================================

The first also stands as a fault of the grade top's sign-off
configuration, and sign-off's own fault run on a copy of the project
caught it (``signoff run signoff/dfe_top_m8.toml --only faults``):

.. code-block:: text

   PASS  faults       1 of 1 items passed, 7 s

The other grade checks run the released scripts with other
inputs (floorplan, hold cells, IR split, scan shift, flat timing) or the
released testbench at another parameter (latency), so the released faults
cover them. The released fault xcheck_credits_unreset still fails the
four-state check at 6 with the parameterized testbench, at the same
``x000`` on ``u_partition0`` as before.

5 Release at 6
==============

The released targets took variables with their released values as
defaults (``FLAT_PLATFORM``, ``FLAT_LEVEL``, ``XCHECK_BENCH``,
``GATESIM_DESIGN``). ``make -n`` gives the same commands as before for
``flat-timing``, ``scan-shift``, ``latency-check``, ``bench-top-rtl`` and
``routed-checks``, and ``gatesim-top`` reads the same testbench top and file
(``dfe_top_tb``, tb/dfe_top_tb.sv) from design.json. The four-state check
at 6 gives the figures of run x01 again (6,000 words in, 2,470 results
out, 19,721 core and 16,044 link samples).

6 Not run
=========

* The IR split. It reads build/signoff/dfe_partition_m8/ir and
  build/signoff/dfe_top_m8/ir, which only the grade's whole sign-off runs
  write, and none has run on these layouts. It fails on its inputs until
  then:

  .. code-block:: text

     FAIL  inputs_partition     no drop report in build/signoff/dfe_partition_m8/ir
     FAIL  inputs_top           no drop report in build/signoff/dfe_top_m8/ir

* Flat timing with sign-off's own extraction, and at the typical corner.
* The released layout checks, flat timing, scan shift and gate-level runs
  at 6, since this build holds no released layout. Only their expanded
  commands were compared.
