.. ===========================================================================
.. g52-grade-top-overflow.rst : grade top overflow after the dealer's fold
.. ===========================================================================

==========================================================
g52 Grade top overflow after the dealer's invalidate fold
==========================================================

1 Cause
=======

The grade top was built from synthesis on commit 6059efd, whose dealer
holds the invalidate fold (``invalidate_written`` and a few gates ahead of
``east_sequence_code[2:1]``). Its global route ended with 134 gcell edges
over the adjusted capacity in the first pass and 116 after the repairs,
where run g51 had 20 and 10. The same flow, partition views and spare
settings on the dealer of commit f34249a, without the fold, gave 20 and 10
again in this build folder, so the rise comes from the RTL change alone.

The fold's own cells are not the cause. The new flop lies at (65.3,
1,232.3) um beside the channel's mouth with ``east_sequence_code[2:1]``,
and it adds a few nets. Synthesis maps the whole top afresh, though: the
dealer gains 10 cells, while the collector, whose RTL is unchanged, loses
29 and the scatter estimator gains 260 (23,956 cells against 23,728). The
placement then took another course. The 133 entries of the congestion
report are 128 vertical edges of the strip between 1,231 and 1,447 um and 5
horizontal ones in the channel, against 17 and 3 without the fold. Of the
873 nets on them, 284 join only collector cells and 238 are the dealer's
own or the dealer's and its buffers, against 22 and 98.

The collector's cells took the opposite arrangement in its column. The
table gives the mean height of its register groups in both builds.

================================  ==============  ==============
Collector registers (count)       Without fold    With fold
================================  ==============  ==============
Order FIFO (37 or 38)             1,647 um        919 um
Stream registers (31 to 34)       1,334 um        1,191 um
Hold registers (70)               1,145 um        1,233 um
Staged results (77 or 78)         1,137 um        1,540 um
================================  ==============  ==============

Without the fold the collector's control lies at the north end of its
column, and the staged results and the hold registers lie together about
110 um below the channel. With it the control lies at the south end beside
the dealer's own control, and the staged results lie 300 um above the hold
registers, so about 70 packing nets run through the rows above the mouth.
The strip's vertical wire is the same in both (466,275 and 465,028 um of
half-perimeter), but the nets crossing the strip at 1,350 um rose from 396
to 430, those of the collector from 159 to 201. The collector's own cells
also lie denser in its column's rows beside the mouth (32 to 39% against
25 to 31%), but spreading them evenly gained little (run C below), so the
packing nets are the larger share. The routability step of global
placement swelled cells twice without the fold and once with it. Its
estimate's top percent fell from 28.29 to 27.14 times the target over the
first step without the fold, and only from 27.35 to 27.14 with it.

The new hot rows also reach above ``STRIP_WINDOW`` (1,160 to 1,325 um).
There the via stacks of all six TopMetal1 straps still stand, and 68 of the
128 entries lie at or above 1,325 um, 13 of them on edges of 11 to 13
tracks under a strap.

2 Trials
========

Four layout runs were made, each judged at global route.

- A: the dealer of commit f34249a with every other file of 6059efd, from
  synthesis. It gave 20 and 10 edges, the figures of run g51.
- B: the clock-tree database of the build with the fold, with the stacks
  under the four outer straps dropped up to 1,455 um as well, through the
  global route alone. On the same placement the edges fell from 134 and
  116 to 69 and 64.
- C: ``STRIP_WINDOW`` at 1,090 to 1,455 um, over the hot rows of runs g15,
  g51 and this one, and the collector's region members padded by four
  sites on each side in global placement (``set_placement_padding``), so
  that its cells hold near the region's 30%. The collector then filled its
  region evenly, but the staged results (1,195 um) and the hold registers
  (1,541 um) still lay apart, and the edges were 68 and 55.
- D: the same window without the padding, from the floorplan on. The
  placement kept the arrangement of the build with the fold, and the edges
  were 76 and 72. This run was also taken through detailed routing and
  views, for the checks of section 4.

3 Figures
=========

The table gives the global route of every build, after the stage's repairs
unless stated. Report entries are counted in the strip (x below 200 um),
along the channel and at the east column's edge.

============================================  ============  ============  ============  ============  ============
Item                                          A             With fold     B             C             D
============================================  ============  ============  ============  ============  ============
Edges over the adjusted capacity, first pass  20            134           69            68            76
Edges over the adjusted capacity              10            116           64            55            72
Report entries, strip / channel / east        17 / 3 / 0    128 / 5 / 0   63 / 4 / 0    61 / 5 / 2    70 / 3 / 0
Tightest gcells, share of routable capacity   93%           99%           99%           94%           98%
Nets across the strip at 1,350 um             396           430           430           443           436
Wire length, global route (um)                2,905,990     2,970,790     2,964,922     3,030,538     2,980,445
Clock buffers of clk_core                     1,128         1,153         1,153         1,714         1,717
============================================  ============  ============  ============  ============  ============

.. code-block:: text

   with fold  [INFO GRT-9010] 116 gcell edges exceed the adjusted capacity by 131 tracks; all have free tracks.
   D          [INFO GRT-9010] 72 gcell edges exceed the adjusted capacity by 82 tracks; all have free tracks.

4 Checks of run D
=================

Run D was routed to the end and compared with the build with the fold,
whose sign-off slack run was read from the main build's sign-off folder.

=============================================  ==================  ==================
Item                                           With fold           D
=============================================  ==================  ==================
Router violations, final                       0                   0
Setup, flow's final report (ns)                +1.12               +1.22
Setup / hold slack, sign-off (ns)              +1.229 / +0.046     +1.167 / +0.055
Standard-cell area (um2)                       677,379             685,212
Clock tree buffers and inverters (um2)         29,105              34,757
=============================================  ==================  ==================

Sign-off's slack, electrical, grid and routing groups passed on run D
(``--out build/signoff/dfe_top_m8-slack-1`` and ``-grid-2``). The worst
setup path is inside the scatter estimator (``stage1_a[45]`` to
``stage2_high[68]``, +1.167 ns, slow) and the worst hold end is
``scan_in[1]`` into ``u_scatter_estimator.active[90]`` (+0.055 ns, fast).
The floorplan check (``make routed-floorplan-top_m8``) passed every item,
and the hold cells are 236, 0.25% of the cell area.

.. code-block:: text

   PASS  spare_cells          634 cells in 48 clusters (48 full), 7441 um2, 1.09% of the standard cells
   PASS  spare_reach          greatest distance from a cell to a cluster 142.4 um (at most 150), to a full cluster 142.4 um (at most 150)

The wider window changed the clock tree. Both builds with it (C and D)
built clk_core from inverters (527 of ``sg13g2_inv_8``, 459 of
``sg13g2_inv_4``), with 1,147 leaf cells in place of 892 and a latency of
0.86 to 2.46 ns in place of 1.33 to 2.99 ns, where both builds without it
kept to buffers. That adds 5,652 um2, and the cause was not traced.

5 Result
========

No change was adopted, since none brought the overflow back to 10 edges.
The wider window is the part that holds on the same placement (run B
halves the figure), but it leaves the collector's arrangement as it was,
and it changes the clock tree for reasons not yet known. The padding gave
no gain of its own beyond the window (55 against 64 to 72 edges), because
the collector's packing nets still cross the rows above the mouth. The
grade top's figure on the committed settings is therefore 116 edges after
the repairs (134 in the first pass), and a fix has to keep the collector's
staged results and hold registers together beside the mouth. The settings
and scripts are those of commit 6059efd.

6 Not checked
=============

Sign-off's power and ir checks stopped on run D, because they read the
grade partition's own sign-off report
(``build/signoff/dfe_partition_m8/report.json``), which this build folder
lacks, so the static drop of the wider window and the power of the larger
clock tree are unmeasured. DRC, LVS, the
whole sign-off, the grade's own checks beyond the floorplan and hold cells,
and revision A were not run. The released top was not built, since no file
that it reads was changed. Each setting was placed once, so the spread
that placement alone gives (about 10 edges in run g15) was not measured
here, and the six-multiplier top's rise from 10 to 12 edges was not
examined.
