.. ===========================================================================
.. k07-eco-downsizing.rst : ECO cells downsized where setup slack allows
.. ===========================================================================

=====================================
k07 ECO downsizing by slack
=====================================

1 Cause
=======

After run k06 the partition ECO stood at 58.9% utilization. Its worst setup
slack at the slow corner is 0.40 ns, but most paths of the partition keep
far more, and the flow sized their cells for the kit as released.

2 Change
========

After the setup repair, the ECO downsizes cells on paths whose setup slack
exceeds the 0.3 ns margin (``repair_timing -recover_power 100`` with the
same setup margin), and hold is repaired after that. The start layout's
hold buffers are taken out in the first round only.

.. code-block:: text

   [INFO RSZ-0051] Resized 608 instances: 39 up, 0 up match, 569 down, 0 VT
   [INFO RSZ-0032] Inserted 1346 hold buffers.
   eco: cells added 8333, removed 2216, resized 9680, moved 6
   eco: 269 nets rerouted
   eco: cells added 49, removed 0, resized 67, moved 5
   PASS  slack        42 of 42 items passed, 93 s
   figures: period_ns=8.474 setup_slack_ns=0.40358 hold_slack_ns=0.080488

The last four lines are the second round's and sign-off's.

3 Figures
=========

The layout is ``build/eco_trial/final``, the same DEF that ``make
partition-eco`` now writes. Sign-off's ``slack``, ``electrical``,
``clocks``, ``frozen`` and ``equiv`` were run on it
(``build/signoff/peco-final-check``), and all passed.

==============================  ===============  ===============
Item                            k06              k07
==============================  ===============  ===============
Utilization                     58.9%            58.8%
Standard-cell area (um2)        660,387          658,547
Cells placed (no fill)          44,494           44,528
Hold buffers                    1,338            1,393
Setup, func, slow (ns)          +0.400           +0.404
Hold, func, fast (ns)           +0.071           +0.080
Hold, func, slow (ns)           +0.244           +0.282
==============================  ===============  ===============

The downsizing changed 569 cells for 2,130 um2, measured on a trial that
took out the hold buffers in both rounds (58.7%, 658,257 um2). The kept
script, which takes them out once, ends at 658,547 um2. Most cells of the
frozen layout already have the smallest drive of their function.

4 Result of the three attempts
==============================

The table sums the three attempts against the ECO of run k03.

==================================  ============  ============
Attempt                             Saved (um2)   Utilization
==================================  ============  ============
k03, no recovery                    0             60.6%
k05, hold margin 0.05 ns            14,045        59.4%
k06, frozen hold buffers repaired   4,767         58.9%
k07, downsizing by slack            1,840         58.8%
==================================  ============  ============

The target of 52% allows 582,721 um2 of cells in the frozen outline. The
frozen layout holds 582,139 um2, and the smallest legal replacements of
its 9,082 banned cells add 83,065 um2, which alone gives 59.4%. Hold,
scan, clock and repair cells can't absorb that, so the ECO misses 52%
inside the frozen outline with 658,547 um2 (58.8%). The RTL synthesized on
the updated kit (run k03) has 40,359 um2 more cells than the frozen
synthesis, so a new layout in the same outline would miss it as well. The
figure stands in signoff/pending.
