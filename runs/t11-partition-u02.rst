.. ===========================================================================
.. t11-partition-u02.rst : top on the u02 partition, whole sign-off
.. ===========================================================================

==================================================
t11 Top on the partition of run u02
==================================================

1 Cause and fix
===============

The partition was rebuilt with the u02 settings (lighter clock tree, hold
repaired with the smallest buffer), which changes its clock insertion delay
and its timing views. The top was rebuilt from synthesis on those views at
commit 87aae44, with its own settings unchanged from t10. Its hand-off DEF
is now written from the final database, so it keeps the keep-out's routing
blockages, which t10's DEF had lost.

2 Sign-off
==========

The whole sign-off ran on t11 (``build/signoff/dfe_top``). The lines below
are from its log.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 178 s
   PASS  ir           2 of 2 items passed, 444 s
   PASS  lvs          10 of 10 items passed, 562 s
   PASS  drc          3 of 3 items passed, 579 s
   PASS  mutants      2 of 2 items passed, 727 s
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR faults       11 of 12 items passed, 87 s

Gate-level simulation is open (see signoff/pending and the README). The
levels check failed because the partition's report of that moment said
FAIL (its kit-check fault, since fixed), and the IR-split fault could not
read the drop reports, which sign-off does not copy for its fault runs.

3 Figures
=========

The table compares t10 and t11, with sign-off's figures where they exist.

===============================  ============  ============
Item                             t10           t11
===============================  ============  ============
Worst setup slack, func (ns)     1.587         1.416
Worst hold slack, fast (ns)      0.049         0.038
Clock latency clk_core (ns)      3.188         3.240
Clock skew (ns)                  0.248         0.243
Hold cells (own check)           33 (0.04%)    218 (0.27%)
Global-route overflow (edges)    2,270         2,267
Router violations                0             0
Static IR drop, VDD (%)          0.11          0.10
DRC markers                      0             0
LVS                              clean         clean
Keep-out blockages in DEF        missing       present
===============================  ============  ============

The global router still ends with overflow on 2,267 gcell edges (3,165
tracks), which the detailed router clears. Hold cells rose from 33 to 218
with the new partition views; the paths that took them were not traced.
