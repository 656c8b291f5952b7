.. ===========================================================================
.. e01-top-eco-t11.rst : kit-update ECO on the routed top
.. ===========================================================================

=====================================
e01 ECO on the top of run t11
=====================================

1 Cause
=======

The kit update had been applied to the partition only (run k03), and the
top's reserve for it, 0.5 ns of setup at the slow corner, was the
partition's figure taken over as an estimate. The routed top of run t11
holds 4,825 banned instances, and its partitions must now be the ECO
partition of k03.

2 Fix
=====

``make top-eco`` runs on a copy of the routed top's DEF and writes the
result to ``build/top_eco``. It works in four steps.

* The ECO partition's database is extracted with the updated rules, and
  its abstract and its slow, typical and fast timing views are written from
  it on the updated Liberty, one session a corner, by the script that
  writes the frozen views. The pins of the new abstract equal the frozen
  abstract's (``make top-eco-partition-pins``), and so does its
  obstruction. Only the pins' antenna figures differ.
* The frozen wiring is extracted with the released and with the updated
  rules, and the banned cells and worst paths are read on both with the
  released Liberty (``eco/top_banned.tcl``). The partition's own script
  stops at the top, which holds no SRAM.
* ``eco/top_eco.tcl`` replaces the banned cells as the partition ECO does,
  legalizes only the new and resized cells, repairs timing with the updated
  Liberty and the ECO partition's views (setup margin 0.3 ns, hold margin
  0.1 ns, buffers alone for hold), and routes the changed nets beside the
  frozen wiring on Metal2 to TopMetal1. A second round repairs the first
  round's result on its own extracted wiring.
* Each corner's parasitics of the result are extracted, the GDS is
  streamed with the ECO partition's GDS, and the outline, rows, pins,
  partition places and keep-out blockages are compared with the start
  (``make top-eco-frozen``).

.. code-block:: text

   PASS  pins: 140 pins and the size of build/top_eco/partition/dfe_partition.lef equal build/partition/abstract/dfe_partition.lef
   banned: total                    4825
   banned: 293 of the 731 worst paths hold banned cells, at most 12 on one
   eco: cells added 5790, removed 0, resized 4826, moved 0
   eco: cells added 505, removed 0, resized 0, moved 0
   eco: banned instances left 0
   PASS  frozen: outline, 1251 rows, 136 pins, 4 partition places and 10 blockages as in build/top_eco/start.def

The banned instances are listed below. The top holds no delay cell.

=========================  ======
Cell                       t11
=========================  ======
``sg13g2_a22oi_1``         2,850
``sg13g2_o21ai_1``         1,379
``sg13g2_a21oi_1``         470
``sg13g2_a221oi_1``        126
Total                      4,825
=========================  ======

3 Sign-off
==========

The whole sign-off ran twice on the ECO (``signoff/dfe_top_eco.toml``,
``build/signoff/dfe_top_eco``). Every timing, layout, logic and deck check
passed in both, and the project's two faults of the ECO checks were
caught. The first run failed gatesim and record and left levels open.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 217 s
   PASS  frozen       5 of 5 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 796 s
   PASS  drc          3 of 3 items passed, 1033 s
   FAIL  gatesim      9 of 18 items passed, 1053 s
   OPEN  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

The final netlist's gate-level runs fail from seed1 exactly as the frozen
top's do from seed2 (``dfe_top:gatesim``), at the first pair (111.9 us) or
on ``result_output.sv:208``, while the reference netlist passes from every
start. They now stand in ``signoff/pending`` under
``dfe_top_eco:gatesim``, with ``make gatesim-top-eco`` in their place
(every bench run on both ECO netlists in four states, 9 of 9 passing).
Levels reads the partition ECO's run, which is open on equiv. The second
run, with ``--record``, wrote the ECO's rows of ``runs/signoff.csv``.

.. code-block:: text

   OPEN  gatesim      9 of 18 items passed, 839 s
   OPEN  levels       0 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dfe_top_eco (not signed off): 30 passed; open: gatesim, levels; not applicable: rebuilt, record

4 Figures
=========

The table gives sign-off's worst slack in ns (setup / hold) of the frozen
top on the released kit (t11), of the same layout with the updated
technology LEF and extraction rules but the released Liberty, which still
times the banned cells, and of the ECO on the updated kit. The middle
column comes from sign-off's slack check alone, run as in k01 on a copy of
``signoff/dfe_top.toml`` outside the project that names the updated files.

==============  ===============  ===============  ===============
Mode, corner    t11 released     t11 updated      ECO
==============  ===============  ===============  ===============
func, slow      1.416 / 0.213    1.166 / 0.215    1.087 / 0.388
func, typical   2.509 / 0.109    2.408 / 0.112    2.345 / 0.221
func, fast      3.062 / 0.038    3.002 / 0.039    2.939 / 0.127
shift, slow     6.350 / 0.213    6.259 / 0.215    6.392 / 0.388
shift, typical  7.229 / 0.109    7.181 / 0.112    7.239 / 0.221
shift, fast     7.706 / 0.038    7.679 / 0.039    7.695 / 0.127
==============  ===============  ===============  ===============

The update costs the top 0.33 ns of setup at the slow corner: 0.25 ns for
the heavier wires alone and 0.08 ns for the replaced cells after repair.
The measured reserve is therefore 0.33 ns, below the 0.5 ns estimate, and
t11 keeps 1.087 ns after the ECO. The own script reads the released layout
55 ps below sign-off (1.361 ns) and the updated one equal to it (1.166 ns).

==============================  ===============  ===============
Item                            t11              ECO
==============================  ===============  ===============
Banned instances                4,825            0
Cells placed                    26,170           32,465
Standard-cell area (um2)        610,484          674,960
Hold buffers (by name)          218              2,156 (2.3%)
Clock latency clk_core (ns)     3.240            3.353
Clock skew (ns)                 0.243            0.266
Static IR drop, VDD (%)         0.10             0.11
Wire length (m)                 2.28             2.37
Power, workload (mW)            52.16            56.75
Router violations               0                0
==============================  ===============  ===============

``make flat-timing-eco`` timed both ECO netlists flat with each level's
parasitics from the updated rules and the updated Liberty. Every session
passed, with every net annotated.

==============  ===============  ===============
Mode, corner    Setup (ns)       Hold (ns)
==============  ===============  ===============
func, slow      +0.296           +0.344
func, fast      +3.038           +0.133
shift, slow     +6.359           +0.344
shift, fast     +7.685           +0.113
==============  ===============  ===============

The slow setup path lies inside a partition (crosstalk filter). It reads
0.296 ns there against the partition sign-off's 0.401 ns, because the
project's extraction gives the partition 3.4% more wire capacitance than
sign-off's. On sign-off's own parasitics the same timer reads 0.401 ns.

5 Open
======

* Levels stays open until the partition ECO's sign-off passes on this GDS.
* The top's gate-level runs stay a tool row, as for the frozen top.
* The hold buffers were counted by their names in the DEF. The own
  hold-cell check reads the flow's repair logs and was not run on the ECO.
