.. ===========================================================================
.. k03-eco-u02.rst : kit-update ECO on the signed-off partition
.. ===========================================================================

=====================================
k03 ECO on the partition of run u02
=====================================

1 Cause
=======

Runs k01 and k02 measured the kit update on p11. The partition that is
signed off is u02, with a lighter clock tree and smaller hold buffers, so
``make partition-eco`` was run again on its routed DEF, unchanged. Its
sign-off configuration (``signoff/dfe_partition_eco.toml``) read the frozen
synthesized netlist as its reference, which the updated Liberty can't
describe, so its size and equivalence checks could not run.

2 Fix
=====

The RTL is now also synthesized on the updated kit
(``make partition-eco-synth``, 35,492 cells, no banned cell), and that
netlist is the ECO's reference. The ECO netlist is proved against the
routed u02 partition as well (``make partition-eco-equivalence``).

.. code-block:: text

   banned: total                    9082
   eco: cells added 7996, removed 0, resized 9091, moved 2
   eco: cells added 911, removed 0, resized 38, moved 4
   eco: banned instances left 0
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0
   SIGNOFF OPEN dfe_partition_eco (not signed off): 28 passed; open: equiv; not applicable: rebuilt, levels, goals, faults, record

3 Figures
=========

The table gives sign-off's figures of the signed-off partition and of its
ECO, with worst slack in ns.

==============================  ===============  ===============
Item                            u02              ECO
==============================  ===============  ===============
Setup, func, slow               0.805            0.401
Hold, func, fast                0.097            0.156
Hold, func, slow                0.283            0.405
Banned instances                9,082            0
Cells placed (no fill)          38,362           47,269
Standard-cell area (um2)        582,139          679,199
Utilization (own check)         51.9%            60.6%
Wire length (m)                 1.72             1.92
Static IR drop                  0.053%           0.054%
Power, workload (mW)            10.18            11.19
==============================  ===============  ===============

The ECO keeps 0.401 ns of setup at the slow corner, 0.40 ns below the
frozen layout, close to the 0.45 ns that k02 measured on p11. Every
sign-off check passed on it but equiv: gatesim, mutants, DRC, LVS, IR,
frozen and every timing check included.

4 Open
======

* Sign-off's ``equiv`` leaves 180 of 4,119 registers undecided, the
  product registers of the interpolator's multipliers, which the ECO and
  the new synthesis map to different cells. The row stands in
  signoff/pending, with the equivalence to the routed partition in its
  place.
* Utilization rises to 60.6%, over the specification's 52%, because the
  replacement cells are larger. The ECO can't meet it inside the frozen
  outline.
* The update was not applied to the top.
