.. ===========================================================================
.. k08-eco-signoff.rst : whole sign-off of the partition ECO
.. ===========================================================================

=====================================
k08 Sign-off of the partition ECO
=====================================

1 Cause
=======

Run k03 left the partition ECO at SIGNOFF OPEN on ``equiv``. Run k04 gave
sign-off a reference that the ECO can be proved against, and runs k05 to
k07 won back 20,652 um2 of cells. The whole configuration was then run on
the ECO layout that ``make partition-eco`` writes from the signed-off
partition u02 (``build/partition_eco``, the same DEF as k07).

2 Result
========

``signoff run signoff/dfe_partition_eco.toml -j 4 --record --out
build/signoff/dfe_partition_eco`` passed every check that applies.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 111 s
   PASS  frozen       5 of 5 items passed, 130 s
   PASS  slack        42 of 42 items passed, 466 s
   PASS  gatesim      18 of 18 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 1396 s
   PASS  mutants      2 of 2 items passed, 1529 s
   SIGNOFF PASS dfe_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``--record`` renewed the configuration's 15 figures in ``runs/signoff.csv``,
since cell area, the reference's cell count and hold moved by more than 2%.
The project's own checks were run on the same DEF.

.. code-block:: text

   PASS  macro                u_channel_table.u_sram.u_macro: RM_IHPSG13_1P_512x64_c2_bm_bist at (611.840 3.780) FS
   PASS  banned               0 instances of the 7 banned cells in the ECO (9082 frozen)
   ECO identity of the partition: 0 failed
   PASS  hold_area            1.76% (under 10%): 1393 hold cells, 11616 um2 of 658547 um2 of standard cells
   FAIL  utilization          58.8% (target 52%): 658547 um2 of cells over 1120617 um2 of core less macros

3 Figures
=========

The first table gives sign-off's worst slack in ns (setup / hold) of each
mode and corner, for the ECO of run k03 and for this one.

=============  ===============  ===============
Mode, corner   k03              k08
=============  ===============  ===============
func, slow     0.401 / 0.405    0.404 / 0.282
func, typical  2.092 / 0.280    2.025 / 0.164
func, fast     2.800 / 0.156    2.778 / 0.080
shift, slow    22.546 / 0.405   22.423 / 0.282
shift, typical 23.818 / 0.280   23.751 / 0.164
shift, fast    24.526 / 0.156   24.504 / 0.080
=============  ===============  ===============

The layout figures compare as follows.

==============================  ===============  ===============
Item                            k03              k08
==============================  ===============  ===============
Banned instances                0                0
Cells placed (no fill)          47,269           44,528
Standard-cell area (um2)        679,199          658,547
Utilization (own check)         60.6%            58.8%
Hold buffers (own check)        4,154            1,393
Reference cells (size)          35,492           39,103
Cells added, removed (frozen)   8,907, 0         8,382, 2,216
Wire length (m)                 1.92             1.89
Router and DRC violations       0                0
Static IR drop, VDD             0.054%           0.055%
Power, workload (mW)            11.19            11.09
Sign-off verdict                OPEN (equiv)     PASS, 30 checks
==============================  ===============  ===============

4 Open
======

* Utilization stays at 58.8% against the specification's 52%, the best of
  three attempts (runs k05 to k07), and stands in ``signoff/pending``. The
  cause is the area of the banned cells' replacements, which the frozen
  outline can't absorb.
* The ECO's ``rtl`` check rests 760 of 13,334 compare points (the
  interpolator's result registers) on 20,000 random cycles, as in k03.
  ``equiv`` proves every register against the reference.
* The update was not applied to the top, and ``make eco-identity-top``
  waits for its ECO DEF.
