.. ===========================================================================
.. e03-top-eco-correlation.rst : top ECO timed as sign-off times it
.. ===========================================================================

=====================================
e03 Top ECO on the k10 partition
=====================================

1 Cause
=======

The partition ECO was made again in run k10, so the top ECO was made again
on its views. The top ECO's scripts took the same changes as the
partition's: each round ends on the routed layout extracted as sign-off
extracts it, margins come from the measured correlation, hold repair runs
only where an end misses its margin, and the databases keep the LEF's cut
resistance.

2 Correlation
=============

Every endpoint of the top ECO of run e02 was timed on the ECO's extraction
and on sign-off's, with the same partition views. The table gives the
ECO's slack less sign-off's, for the endpoints near the worst slack.

==================================  =====  ==============  ==============
Check                               Ends   Lowest (ns)     Highest (ns)
==================================  =====  ==============  ==============
Setup, slow, within 0.5 ns of worst 59     -0.098          +0.064
Hold, fast, within 0.2 ns of worst  6,121  -0.074          +0.087
==================================  =====  ==============  ==============

The top's extraction reads up to 0.087 ns too good in hold, far more than
the partition's, so the top keeps its hold margin of 0.1 ns, now with that
reason. The setup margin is 0.1 ns, against 0.3 ns before.

In run e02 the second round found no hold violation and still inserted 859
buffers, which padded 1,006 ends that met 0.1 ns against coupling and
variation that sign-off does not time. They are gone in e03.

The ECO partition's views and the top's extraction between rounds now
carry the LEF's via resistance (run k10, section 2). Before that, the
second round read the long reset net ``u_partition3/rst_core_n`` at
+0.817 ns, where the first round, which extracts the frozen DEF with the
LEF, had read +0.688 ns on the same wires. Both rounds now read +0.699 ns.
The new views moved the first round's figure by 0.007 ns.

3 Run
=====

``make top-eco`` on the frozen top of run r02 and the partition ECO of run
k10 (commit d2f7b3a), then ``make top-eco-synth`` and a whole sign-off with
``--record``:

.. code-block:: text

   banned: total                    4818
   eco: routed         slow setup   0.699 ns  u_partition3/rst_core_n
   eco: routed         fast hold    0.119 ns  u_scatter_estimator.g_sum[22].value[6]$_DFF_P_/SCD
   eco: cells added 5900, removed 0, resized 4818, moved 0
   eco: hold repair skipped, every end meets 0.100 ns
   eco: cells added 0, removed 0, resized 0, moved 0
   eco: banned instances left 0
   PASS  hold_area            1.90% (under 10%): 1747 hold cells, 12773 um2 of 671099 um2 of standard cells

.. code-block:: text

   PASS  slack        48 of 48 items passed, 282 s
   PASS  gatesim      18 of 18 items passed, 590 s
   figures: ... cell_area_um2=6.711e+05 setup_slack_ns=0.76013 hold_slack_ns=0.10569
   SIGNOFF FAIL dfe_top_eco (not signed off): 26 passed; failed: power, ir, drc, lvs, levels

The run started before the partition's run of k10 had written its report,
which power, IR, DRC, LVS and levels read, so those five stopped with
ERROR. Run again with ``--record --only power,ir,levels,drc,lvs`` once the
partition's run had passed, all five passed:

.. code-block:: text

   PASS  power        4 of 4 items passed, 585 s
   PASS  ir           2 of 2 items passed, 802 s
   PASS  lvs          10 of 10 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=55.593

Both runs were made outside the project folder, so ``lock`` was not
judged. The whole configuration was judged again in run r03.

4 Figures
=========

==============================  ===============  ===============
Item                            e02              e03
==============================  ===============  ===============
ECO's own setup, slow (ns)      +0.917           +0.699
Sign-off setup, slow (ns)       +0.923           +0.760
Sign-off hold, fast (ns)        +0.105           +0.106
Hold cells                      2.81%            1.90%
Standard-cell area (um2)        677,334          671,099
Power, workload (mW)            55.75            55.59
==============================  ===============  ===============

Sign-off's setup fell by 0.163 ns, on the partitions' reset input, because
the partition views now carry the LEF's via resistance and the corner
capacitance. That is a correction of the views, not a cost of the kit
update.

5 Not run
=========

The correlation was measured on e02 and not again on e03.
