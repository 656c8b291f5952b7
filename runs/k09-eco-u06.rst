.. ===========================================================================
.. k09-eco-u06.rst : kit-update ECO on the rebuilt partition
.. ===========================================================================

=====================================
k09 ECO on the rebuilt partition
=====================================

1 Cause
=======

The partition was rebuilt on the RTL with the reset-open clock gates
(commit 461769b) and the floorplan of run u06, so the ECO of runs k03 to
k08, made on u02, had to be made again on the new frozen database. The
scripts are unchanged: ``make partition-eco`` replaces the banned cells,
repairs in two rounds with the updated views and routes the changed nets
beside the frozen wiring.

2 Run
=====

The ECO ran inside ``make -j 3 signoff`` on a clean clone of commit
1582848 (run r01), and its whole sign-off with ``--record`` in the same
clone. Its own log reads:

.. code-block:: text

   banned: total                    9121
   banned: worst setup 0.425 ns (... g_lane[5].product[29]$_DFF_P_/D)
   eco: removed 2278 hold buffers of the start layout
   eco: cells added 8342, removed 2278, resized 9143, moved 3
   eco: cells added 43, removed 0, resized 16, moved 7
   eco: banned instances left 0
   eco: repaired       slow setup  -0.189 ns  u_crosstalk_filter.filtered_bottom[12]$_DFF_P_/D

The ECO's own timing reads -0.189 ns on that endpoint after its second
round. Sign-off's extraction reads +0.174 ns at the slow corner, and the
project's flat timing on the ECO netlists, with the updated extraction
rules, +0.095 ns on the same register of partition 3. The gap between the
ECO's own reading and the other two was not traced further.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 207 s
   PASS  slack        42 of 42 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 566 s
   PASS  gatesim      18 of 18 items passed, 1588 s
   PASS  drc          3 of 3 items passed, 2411 s
   SIGNOFF PASS dfe_partition_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

That run had no fault and no partition bench in its configuration. Both were
added after it, and run r02 ran the configuration with them.

3 Figures
=========

The frozen figures are from the whole sign-off of run r01 on the same
clone.

==============================  ===============  ===============
Item                            Frozen (u06)     ECO (k09)
==============================  ===============  ===============
Banned instances                9,121            0
Setup, func slow (ns)           +0.805           +0.174
Hold, func fast (ns)            +0.108           +0.083
Cells placed                    38,533           44,640
Standard-cell area (um2)        581,947          660,100
Utilization, own definition     51.9%            58.9%
Hold buffers (by name)          2,278            0 of the frozen
Wire length (m)                 1.66             1.86
Clock latency, slow (ns)        1.561            1.658
Clock skew (ns)                 0.177            0.186
Static IR drop (%)              0.051            0.053
Power, workload (mW)            10.19            11.15
==============================  ===============  ===============

The update costs the partition 0.631 ns of setup at the slow corner, which
leaves +0.174 ns. Utilization stays above the specification's 52%, for the
reason recorded in runs k05 to k07: the replacements alone add about 12% of
the frozen cell area.
