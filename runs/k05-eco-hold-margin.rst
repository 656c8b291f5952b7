.. ===========================================================================
.. k05-eco-hold-margin.rst : ECO hold repair to a 0.05 ns margin
.. ===========================================================================

=====================================
k05 ECO hold margin
=====================================

1 Cause
=======

The ECO of run k03 raised the partition's utilization from 51.9% to 60.6%
inside the frozen outline, against the specification's 52%. Its cells grew
by 97,060 um2. The replacements of the 9,082 banned cells account for
83,065 um2 of that, from the cell areas of the kit's Liberty, and hold
buffers for 14,070 um2 (1,938 added to the frozen layout's 2,216). The ECO
repaired hold to the flow's 0.15 ns margin, although the update itself
improves hold by 12 to 20 ps (run k01). The frozen layout (u02) signs off
at +0.097 ns at the fast corner, and after the replacements the worst hold
slack was 0.118 ns, so the buffers only lifted short paths from about
0.12 ns to 0.15 ns.

The replacements were checked first. Each banned cell already becomes the
smallest legal cell or pair of cells in the updated Liberty, as listed below,
and the pair table only sets which input pair takes the added stage, so it
changes no area.

==================  ==========  ===============================  ==========  ==========
Banned cell         Area (um2)  Replacement                      Area (um2)  Instances
==================  ==========  ===============================  ==========  ==========
``a21oi_1``         9.07        ``a21oi_2``                      14.52       2,113
``o21ai_1``         9.07        ``nand2_1`` and ``or2_1``        16.33       3,138
``a22oi_1``         10.85       ``a21oi_2`` and ``and2_1``       23.59       3,494
``a221oi_1``        14.52       ``a21oi_2`` and ``a21o_1``       27.22       337
==================  ==========  ===============================  ==========  ==========

The other decompositions tried by hand (``nor2_1`` with ``nand2b_1`` for
``o21ai_1``, two ``nand2_1`` into an ``and2_1`` for ``a22oi_1``, ``nor3_1``
of two ``and2_1`` for ``a221oi_1``) are as large or larger.

2 Change
========

The ECO's hold margin was lowered to 0.05 ns (``ECO_HOLD_MARGIN``). The
second round times every net on the wiring that it extracts, and its
figures lay within 5 ps of sign-off's in k03, while the SDC's 50 ps of
hold uncertainty stays in every check.

.. code-block:: text

   eco: swapped        fast hold    0.118 ns  u_calibration_table.g_bank[1].u_bank.u_macro/A_DIN[7]
   eco: repaired       fast hold    0.126 ns  u_calibration_table.g_bank[0].u_bank.u_macro/A_DIN[29]
   eco: cells added 6970, removed 0, resized 9085, moved 0
   PASS  slack        42 of 42 items passed, 91 s
   figures: period_ns=8.474 setup_slack_ns=0.40452 hold_slack_ns=0.13053

3 Figures
=========

The layout is ``build/eco_trial/hold05``, timed by sign-off's ``slack``
alone (``-D eco=build/eco_trial/hold05 --only slack``). Utilization is the
project's floorplan check (``make routed-floorplan-partition``).

==============================  ===============  ===============
Item                            k03              k05
==============================  ===============  ===============
Utilization                     60.6%            59.4%
Standard-cell area (um2)        679,199          665,154
Cells placed (no fill)          47,269           45,333
Hold buffers                    4,154            2,218
Setup, func, slow (ns)          +0.401           +0.405
Hold, func, fast (ns)           +0.156           +0.131
Hold, func, slow (ns)           +0.405           +0.306
==============================  ===============  ===============

Two hold buffers were added, since the worst hold slack after the
replacements (0.118 ns at the fast corner) already met the margin. Utilization fell by
1.2 points and stays 7.4 points over the target.

4 Not run
=========

Only ``slack`` was run on this layout. The change was kept, and the whole
sign-off ran on the layout of run k07 (run k08).
