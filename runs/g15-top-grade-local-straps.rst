.. ===========================================================================
.. g15-top-grade-local-straps.rst : grade top, one strap a net at the mouth
.. ===========================================================================

===================================================================
g15 Grade top with one strap of each net beside the channel's mouth
===================================================================

1 Cause
=======

The grade top was rebuilt from synthesis on commit bcaf658 with 8 threads,
and its global route gave the figures of runs g13 and g14 again: 99 gcell
edges over the adjusted capacity in the first pass and 89 after the
repairs, with 66 congestion report entries in the west strip between 1,166
and 1,318 um, 21 along the horizontal channel and one at its east end. Run g14 found that the
six TopMetal1 straps of the strip cut a gcell edge from 19 tracks to 11 or
12, because each strap drops a via stack onto every rail of its net. A
sparser grid over the whole strip cleared most of the strip but was placed
differently and crowded the channel.

2 Change
========

A grid step of its own (``top_strip_vias.tcl``, run after the grid is
built) removes the via stacks under four of the strip's six straps, only on
the rails between ``STRIP_WINDOW`` heights, which the grade sets to 1,160
and 1,325 um. The step keeps the stacks of the strap of each net nearest
the strip's centre, so the 44 rails in that band are fed by the VSS strap
at 85.28 um and the VDD strap at 115.28 um. The straps at 25.28, 55.28,
145.28 and 175.28 um run on whole and stay joined to the TopMetal2 straps
above, and the rest of the grid, the rows and the unit regions are
unchanged. Each net lost 264 shapes (220 vias and 44 Metal5 patches):

.. code-block:: text

   VDD: stacks of the strap at 115.28 um kept, 264 shapes dropped under 2 other straps between 1160.00 and 1325.00 um
   VSS: stacks of the strap at 85.28 um kept, 264 shapes dropped under 2 other straps between 1160.00 and 1325.00 um

The first build also left the Metal5 patches between the dropped vias. The
flow's final report then stopped on them (``Check connectivity failed on
VDD``, 44 parts cut off), so the step now removes them too, and the report
reads both nets connected.

The new grid also changed the placement, although no placement setting
changed. To separate the two effects, the placement of commit bcaf658 was also routed
with the new grid: its clock-tree database (placed DEF equal byte for byte
to the one before the change) had the same step applied and went through
the global route alone.

3 Figures
=========

The table compares the three builds at global route. Setup is at the slow
corner and hold at the fast corner, after the stage's repairs. The entries
are those of the congestion report after the repairs, counted in the strip
(x below 200 um), along the channel and at the east column's west edge.

=================================================  ============  ============  ============
Item                                               Six stacks    Two stacks,   Two stacks,
                                                   (g13)         same place    placed again
=================================================  ============  ============  ============
Edges over the adjusted capacity, first pass       99            41            27
Edges over the adjusted capacity, after repairs    89            38            18
Report entries, strip / channel / east edge        66 / 21 / 1   13 / 21 / 4   14 / 3 / 1
Congested edges, first pass, Metal2/3/4/5          63/19/16/7    11/13/7/10    14/4/8/1
Tightest gcells, share of routable capacity        97%           98%           100%
Worst setup slack, slow (ns)                       +1.11         +1.10         +1.17
Worst hold slack, fast (ns)                        +0.100        +0.100        +0.101
Slew, capacitance and fanout violators             0             0             0
Wire length (um)                                   2,900,114     2,897,587     2,902,658
=================================================  ============  ============  ============

On the same placement the strip fell from 66 entries to 13 and the channel
stayed at 21, so the grid alone removes most of the strip's shortfall. The
adopted build was placed again, which also moved the channel's crossing
repeaters, and its channel fell to 3 entries. The two builds of the new
grid differ by 20 edges in all. The first build of the change, which
still had the Metal5 patches of section 2 and so was placed once more,
gave 15 and 10 edges (8 in the strip, none in the channel), so placement
alone moves the figure by about 10 edges here. The tightest area is the collector's column just above the
channel (129.6 to 158.4 um, 1,281.6 to 1,310.4 um), now at 100% of what
detailed routing can fill, where it was 97% at 115.2 um.

.. code-block:: text

   Metal2          205087         55921           27.27%             0 /  1 / 14
   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (129.6, 1281.6) (158.4, 1310.4) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.

Of the 18 edges, 12 lie in the strip between 1,188 and 1,347 um, 2 at the
strip's east edge next to the partitions' corners at the channel (each 11
tracks, the same as before), 3 on the channel's horizontal edges and one at
the east column's west edge. Each is one track over with free tracks.

4 Placement
===========

No placement change was made. The 251 nets on the adopted build's congested
edges join the collector to the pins of partitions 0 and 2 (56), the
collector's own cells (85), the dealer's (37), and buffers between them.
The link FIFO touches 6 of them, and the stream decoder one. The units
that do not reach the mouth therefore do not load its edges, and moving
them into the empty south part of the strip would not relieve it. In
the build of commit bcaf658 the cell density of the dealer and the
collector was even over their 877 um of the strip (38 to 50% in every
40 um band), so no band near the mouth is crowded by cells.

5 Detailed routing and sign-off
===============================

The adopted build was taken to the end and written out
(``make top_m8-finish top_m8-views``). It was then built a second time from
the committed files (commit 7fd5ad5), and the DEF, netlist and SPEF of
both builds were equal byte for byte. The picture is
``g15_top_m8_routed.png``.

=============================================  ==================  ==================
Item                                           g13, g22 (six)      g15
=============================================  ==================  ==================
Router violations, first pass and final        482, 0              466, 0
Setup, flow's final report (ns)                +1.36               +1.51
Hold cells (own check)                         206, 0.23%          458, 0.52%
Setup / hold slack, sign-off (ns)              +1.168 / +0.061     +0.970 / +0.063
Static drop, top grid, VDD / VSS (%)           0.120 worst rail    0.119 / 0.117
Power, workload (mW)                           57.22               57.23
=============================================  ==================  ==================

The whole sign-off (``signoff run signoff/dfe_top_m8.toml -j 8``) passed
every check but ``record``, which compares the figures with
``runs/signoff.csv``, written from the layout of run g22:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
         fail setup_slack_ns: 0.97043, recorded as 1.1678 (within 0.169)
   SIGNOFF FAIL dfe_top_m8 (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt

The run was repeated with ``--record`` on the same layout, which wrote the
new figures to ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfe_top_m8: 31 passed; not applicable: frozen, rebuilt, record

The slack and electrical groups had passed first on their own
(``--only slack,electrical -j 6``, setup +0.970 ns, hold +0.063 ns). The
worst setup path is now the estimate path across the die, 0.198 ns below
run g22's worst, and the worst hold end is the one of run g13:

.. code-block:: text

   setup  u_east_merger.estimate_data[11] -> u_pair_dealer.g_west_queue[1].head_data[11]  +0.970 (func, slow)
   hold   scan_in[1] -> u_scatter_estimator.stage2_high[35]                               +0.063 (fast)

The worst static drop of the top lies at partition 1's supply (1.43 mV on
VDD, 1.40 mV on VSS). Inside the window the rails fed from one strap reach
1.28 mV on VDD at the strip's west end and 1.38 mV on VSS at 14 um, so the
window stays below the top's worst point.

``make grade-checks`` then passed every check on the new layout and the
unchanged partition. The figures that the top's layout moved are these:

.. code-block:: text

   PASS  hold_area            0.52% (under 10%): 458 hold cells, 3469 um2 of 671303 um2 of standard cells
   PASS  sum_VDD              0.1533% over both levels, at most 3.0%
   PASS  sum_VSS              0.1537% over both levels, at most 3.0%
   PASS  hold                 +0.047 ns, scan_in[1] to u_scatter_estimator.stage2_high[35]$_DFF_P_/SCD; TNS 0.000 ns

The flat setup stays +0.807 ns inside partition 3, and the scan shift,
four-state, latency and gate-level runs passed. The clock-tree stage of
the new placement added 428 hold cells where the old one added 129, which
makes up most of the rise to 0.52%.

6 Released top
==============

The released top's settings do not name the new step, and no script that
they name changed. Its flow was run to placement on this commit with the
released partition's views, and the synthesized netlist and the DEF files
of the floorplan, the grid and the placement were equal byte for byte to
those of the main branch's own build, as was the placed database
(``3_place.odb`` sha1 033d6abc...). The grade's own flow with
``STRIP_WINDOW`` empty gave the placement of commit bcaf658 byte for byte.

7 Not run
=========

The released top was not routed again, since its database was already
equal after placement. The whole ``make signoff`` graph was not run, and
the grade partition was not rebuilt (its views and report of run g22 were
read). The kit's extra DRC rules and density stay off at the top, as in
run g22. The placement's share of the figures was measured only by the
three builds above.
