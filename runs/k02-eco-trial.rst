.. ===========================================================================
.. k02-eco-trial.rst : kit-update ECO of the routed partition
.. ===========================================================================

=====================================
k02 Kit-update ECO trial
=====================================

1 Cause
=======

Run k01 showed that the routed partition holds 9,126 banned instances
(p11) and loses up to 0.15 ns of setup to the heavier wires alone. The ECO
must remove every banned instance and meet every target on the updated kit,
while the outline, the pins and the macros stay as frozen.

2 Fix
=====

``make partition-eco`` runs on a copy of the routed DEF (``ECO_START``,
here p11) and writes the result to ``build/partition_eco``. A first session
times the layout on the kit as released (``eco/banned_cells.tcl``) to rank
the input pairs of each two-pair cell. The ECO session
(``eco/partition_eco.tcl``) then reads the DEF with the updated technology
LEF and Liberty and does the following:

* Each ``a21oi_1`` becomes an ``a21oi_2`` and each delay cell a ``buf_1``.
  Each ``a22oi_1`` becomes an ``a21oi_2`` fed by an ``and2_1``, each
  ``a221oi_1`` an ``a21oi_2`` fed by an ``a21o_1``, and each ``o21ai_1`` a
  ``nand2_1`` fed by an ``or2_1``. The pair with the lower slack stays on
  the output gate, and the output gate keeps the old instance's name.
* New and resized cells are legalized with every other cell locked.
* Timing is repaired with the updated Liberty and layer RC, with the flow's
  margins (0.3 ns setup, 0.15 ns hold) and buffers alone for hold. The
  frozen wiring is extracted with the updated rules, widened by 1.12 and
  0.88 to the slow and fast corners as sign-off widens them, and nets
  without wires get the placement estimate.
* The wires of every net whose pins changed or moved are removed, the
  router completes them beside the frozen wiring, antennas are repaired,
  and the rows are filled again.
* The same session then runs a second time on the first round's routed
  result, whose wiring now extracts cleanly, and repairs what is left.

The GDS is streamed from the DEF with the kit's cell and SRAM views. The
sign-off configuration ``signoff/dfe_partition_eco.toml`` names the updated
kit (technology LEF, Liberty and extraction rules of every corner), so a
banned instance left in the layout has no timing view. Its ``[frozen]``
table keeps the ports, pins, pin order, outline and clock tree, and lets
cells and signal wires change.

.. code-block:: text

   eco: replaced sg13g2_o21ai_1           3145
   eco: replaced sg13g2_a21oi_1           2143
   eco: replaced sg13g2_a22oi_1           3502
   eco: replaced sg13g2_a221oi_1           336
   [INFO RSZ-0032] Inserted 1040 hold buffers.
   eco: swapped        slow setup  -0.484 ns  u_crosstalk_filter.filtered_bottom[14]$_DFF_P_/D
   eco: repaired       slow setup   0.196 ns  u_grid_locator.product_y[20]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 953 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: banned instances left 0

The lines from ``swapped`` on are the second round's. Its first report is
the first round's routed result, whose worst path is still 0.484 ns short,
because the first round's replaced nets had lost their extracted wiring and
were timed too fast. Both rounds and the GDS took 30 s on 4 threads.

A first version of the script repaired on the global-route estimate alone.
That estimate gave no wire parasitics to the 35,000 nets that kept their
detailed wires (``GRT-1271``), so it was replaced, although its result also
met setup at sign-off (0.329 ns, hold 0.071 ns). To measure what the
replacement alone costs, that version was also run without the repair
(``ECO_REPAIR=0``).

3 Figures
=========

The table gives sign-off's worst slack in ns (setup / hold) for the frozen
layout on the updated kit (run k01), for the ECO without repair, and for
the ECO.

=============  ===============  ================  ===============
Mode, corner   p11 updated kit  ECO, no repair    ECO
=============  ===============  ================  ===============
func, slow     0.678 / 0.383    -0.138 / 0.377    0.375 / 0.470
func, typical  2.122 / 0.205    2.115 / 0.184     2.027 / 0.280
func, fast     2.784 / 0.080    2.781 / 0.067     2.724 / 0.160
shift, slow    22.655 / 0.383   22.641 / 0.377    22.501 / 0.470
shift, typical 23.848 / 0.205   23.841 / 0.184    23.753 / 0.280
shift, fast    24.510 / 0.080   24.507 / 0.067    24.450 / 0.160
=============  ===============  ================  ===============

Without repair, the worst path runs through the crosstalk filter
(``partial_bottom[13]`` to ``filtered_bottom[14]``, -0.138 ns), about 1 ns
below the frozen layout's worst. After the ECO it runs through the grid
locator's multiplier (``scale_y_copy[4]`` to ``product_y[20]``, 0.375 ns),
and the interpolator's products follow at 0.40 to 0.42 ns. The second
round's estimate (0.196 ns) lies below sign-off's figure, so the repair
errs on the safe side. Hold at the fast corner rose to 0.160 ns, because
both rounds repaired it to the 0.15 ns margin.

The layout figures compare as follows.

==============================  ===============  ===============
Item                            p11              ECO
==============================  ===============  ===============
Banned instances                9,126            0
Cells (no fill)                 38,836           47,812
Standard-cell area (um2)        594,178          692,010
Utilization                     53.0%            61.8%
Hold buffers added              none             1,993
Wire length (m)                 1.72             1.93
Router violations               0                0
Antenna violations              0                0
==============================  ===============  ===============

Sign-off (``slack``, ``electrical``, ``clocks``, ``corners``,
``parasitics``, ``sdc``, ``constrained``, ``exceptions``, ``frozen``,
``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
``structure``, ``crossings``) passed every item on the ECO, with
``frozen`` reporting 8,976 cells added, 9,183 resized and 35,376 nets
rerouted. The project's floorplan check passed every item but
utilization. The macros' placements and the die area in the ECO DEF equal
the start DEF's line for line.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 63 s
   PASS  slack        42 of 42 items passed, 143 s
   PASS  routing      6 of 6 items passed, 173 s
   figures: ... cell_area_um2=6.9201e+05 wire_length_um=1.9346e+06 period_ns=8.474 setup_slack_ns=0.37542 hold_slack_ns=0.15961
   FAIL  utilization          61.8% (target 52%): 692010 um2 of cells over 1120617 um2 of core less macros

4 Open
======

* Sign-off's ``equiv`` can't read its reference, the frozen synthesized
  netlist, because the updated Liberty no longer holds the banned cells.
  The equivalence checker proved the ECO netlist equal to the frozen routed
  netlist of p11 instead (registers paired by name, scan enable held low,
  fill cells dropped): ``Verdict: EQUIVALENT``. Sign-off's ``rtl`` check of
  the ECO netlist against the RTL passed, with 778 of 13,334 compare points
  (interpolator result registers) resting on 20,000 random cycles rather
  than a proof.
* The replacement and the hold buffers add 98,000 um2 of cells, so the
  partition's utilization rises to 61.8% against the specification's 52%. The ECO can't meet that
  limit inside the frozen outline.
* Not run on the ECO: sign-off's function checks (testbench, gate-level
  simulation, coverage, mutants), power, IR drop, DRC and LVS, and the
  update of the top. The ECO was also run on p09 (``build/partition_eco/p09``)
  with the first version of the script, and that layout was not signed
  off. No pending rows were added for the ECO configuration.
