.. ===========================================================================
.. p10-rebuilt.rst : partition rebuilt on the shortened-path RTL
.. ===========================================================================

=====================================
p10 Partition on the new RTL
=====================================

1 Cause
=======

The RTL was changed to cut the long paths of run p09 (a register after the
interpolator's final sum, local coefficient copies, and ``bus_valid`` and
``result_ready`` registered at their pins, for a latency of 30 cycles). The
partition was rebuilt from synthesis to GDS with unchanged settings and
then judged by the whole sign-off run.

2 Result
========

Timing was read at each stage before detailed routing. Setup met at every
stage, and hold was left to the repair after the clock tree and at global
route, as planned.

.. code-block:: text

   [INFO GRT-9038] Overflow: 143 tracks on 114 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  slack   setup_slack_ns=0.848247 hold_slack_ns=0.025842
   FAIL  gatesim, structure; ERROR record

The worst hold paths at sign-off's fast corner (minimum RC) end at the
address and data pins of calibration bank 1 (``A_ADDR[2]`` +0.026 ns,
``A_DIN`` +0.046 ns). The flow read the same paths at +0.057 ns with its
single nominal extraction, so its hold margin of 0.1 ns left less than the
0.05 ns of hold reserve kept for the kit update. Run p11 raises the margin.

3 Figures
=========

The table gives the flow's figures by stage and sign-off's on the routed
layout.

==============================  =========  =========  ============  ========
Item                            Placed     Tree       Global route  Sign-off
==============================  =========  =========  ============  ========
Worst setup slack (ns)          0.213      0.481      0.878         0.848
Worst hold slack (ns)           -0.713     -1.312     0.100         0.026
Standard-cell area (um2)        559,429    576,253    587,209       587,298
Utilization                     49.9%      51.4%      52.4%         52.4%
==============================  =========  =========  ============  ========

Sign-off also reported DRC 0 and LVS clean. Its IR figure (0.056%) fed the
grid over the whole length of every TopMetal1 strap and is not a real
figure; run p11 gives it the top's feed points.
