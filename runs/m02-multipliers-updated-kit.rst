.. ===========================================================================
.. m02-multipliers-updated-kit.rst : eight multipliers on the updated kit
.. ===========================================================================

==========================================
m02 Eight multipliers on the updated kit
==========================================

1 Design
========

The interpolator's array holds ``MULTIPLIERS`` multipliers, and a pair takes
40 products, so the partition accepts a pair every 7 cycles at 6 multipliers
and every 5 cycles at 8 (94 M pairs/s for the block). The grade at 8 is to be
built from synthesis on with the updated kit. This run synthesized both
levels at 6 and 8 multipliers on the kit as released and on the updated kit,
with no layout, and derives from the figures the partition outline at 52%
utilization and the die around it.

2 Method
========

``MULTIPLIERS`` is now a make variable of the partition's settings, 6 by
default. ``make multipliers`` synthesizes each level once for each kit and
count, each run in a folder of its own under ``build/multipliers``, with the
level's own synthesis target, script and constraints. The updated kit
enters as the platform copy that ``make kit-update`` writes
(``PLATFORM_DIR``), as in the top ECO's reference synthesis
(``make top-eco-synth``): its Liberty lacks the seven banned cells, and its
technology LEF and layer RC carry the 12% higher Metal1 to Metal5
capacitance that the wire estimate of synthesis reads. The top reads the
partition as a hardened block, through the views of the frozen partition on
the kit as released and those of the ECO partition on the updated kit. Both
sets were taken from the release run r02 (``MULTIPLIERS_VIEWS_released``
and ``MULTIPLIERS_VIEWS_updated``). The runs used 4 threads
(``THREADS_partition=4 THREADS_top=4``) and took 2 minutes together.

Cells and areas come from ``scripts/unit_size.py`` on each flat netlist.
Every cell is counted under the unit path in its name, and cells that
synthesis merged across units are counted under the level's own name. The
counts leave out the five SRAMs and, at the top, the four partitions, and
include the buffers of synthesis, because the flow removes none of them (its
floorplan step only resizes and unbuffers for timing). The areas are those of
the slow-corner Liberty of the kit in use, which gives every remaining cell
the same area on both kits.

Four comparisons check the set-up. The partition at 6 on the kit as
released is byte for byte the netlist of run r02, so the default flow is
unchanged. The top at 6 is byte for byte r02's netlist on the kit as released
and r02's ECO reference netlist on the updated kit. The top's RTL has no
multiplier parameter, and its netlists at 6 and 8 are byte for byte equal on
each kit. No netlist on the updated kit holds a banned cell, against 9,134 in
the partition and 4,840 in the top on the kit as released.

The totals that ``make multipliers`` printed are given below (cells,
registers, clock gates, XOR and XNOR cells, area in um2).

.. code-block:: text

   partition-released-6     Total 32,313 4,119 122 3,764 472,769 100.0%
   partition-released-8     Total 33,866 4,243 126 4,079 493,456 100.0%
   partition-updated-6      Total 35,679 4,119 122 4,309 513,094 100.0%
   partition-updated-8      Total 37,059 4,243 126 4,716 537,035 100.0%
   top-released-6           Total 19,794 6,566 176 1,048 448,182 100.0%
   top-released-8           Total 19,794 6,566 176 1,048 448,182 100.0%
   top-updated-6            Total 22,178 6,566 176 1,197 473,243 100.0%
   top-updated-8            Total 22,178 6,566 176 1,197 473,243 100.0%

3 Results
=========

3.1 Totals
----------

The partition's standard cells are given below for each kit and count, as
cells and area (um2).

==============  ==================  ==================
Kit             6 multipliers       8 multipliers
==============  ==================  ==================
As released     32,313 / 472,769    33,866 / 493,456
Updated         35,679 / 513,094    37,059 / 537,035
==============  ==================  ==================

The top's standard cells follow in the same form.

==============  ==================  ==================
Kit             6 multipliers       8 multipliers
==============  ==================  ==================
As released     19,794 / 448,182    19,794 / 448,182
Updated         22,178 / 473,243    22,178 / 473,243
==============  ==================  ==================

Going from 6 to 8 multipliers adds 1,380 cells and 23,941 um2 (4.7%) to the
partition on the updated kit, and 1,553 cells and 20,687 um2 (4.4%) on the
kit as released. The updated kit alone adds 3,366 cells and 40,325 um2
(8.5%) at 6 and 3,193 cells and 43,579 um2 (8.8%) at 8, because the banned
AND-OR-invert and OR-AND-invert cells carried much of the adder logic, and
their functions now take two cells or XOR cells (3,764 rising to 4,309 at 6).
Both changes together take the partition from 472,769 to 537,035 um2, 13.6%
more than the frozen design.

Registers rise from 4,119 to 4,243 and clock gates from 122 to 126, all in
the interpolator's two added lanes. Synthesis's own estimate of the layout
meets the 8.47 ns clock at every setting, with 0.20 ns to spare on the
frozen setting and 0.10 ns at 8 on the updated kit. At 8 the latest path
runs through one lane's multiplier (``g_lane[1].operand_weight`` to
``g_lane[1].product``).

3.2 Partition units
-------------------

The cells of each partition unit are given below, in pipeline order.

==========================  ===========  ===========  ==========  ==========
Unit                        Released, 6  Released, 8  Updated, 6  Updated, 8
==========================  ===========  ===========  ==========  ==========
``u_partition_input``               541          541         543         540
``u_channel_table``                 228          228         246         247
``u_gain_correction``             3,878        3,866       4,376       4,350
``u_crosstalk_filter``            6,365        6,310       6,908       6,847
``u_leakage_correction``             34           34          34          34
``u_scatter_subtraction``         1,275        1,281       1,509       1,538
``u_log_top``                       802          801         910         907
``u_log_bottom``                    802          807         910         917
``u_grid_locator``                4,459        4,518       4,766       4,832
``u_calibration_table``             777          779         769         769
``u_bicubic_interpolator``       11,574       13,113      12,721      14,099
``u_result_output``               1,252        1,253       1,647       1,644
``dfe_partition``                   326          335         340         335
Total                            32,313       33,866      35,679      37,059
==========================  ===========  ===========  ==========  ==========

The area of each partition unit (um2) follows.

==========================  ===========  ===========  ==========  ==========
Unit                        Released, 6  Released, 8  Updated, 6  Updated, 8
==========================  ===========  ===========  ==========  ==========
``u_partition_input``            21,392       21,417      21,453      21,426
``u_channel_table``               7,757        7,755       7,827       7,836
``u_gain_correction``            46,401       46,354      49,299      49,410
``u_crosstalk_filter``           80,726       80,668      87,440      87,714
``u_leakage_correction``          1,647        1,647       1,647       1,647
``u_scatter_subtraction``        26,125       26,107      28,140      28,274
``u_log_top``                     9,648        9,636      10,382      10,373
``u_log_bottom``                  9,554        9,632      10,311      10,344
``u_grid_locator``               55,830       56,480      62,559      62,947
``u_calibration_table``          30,995       30,988      31,059      31,066
``u_bicubic_interpolator``      143,148      163,164     160,839     183,966
``u_result_output``              36,938       36,914      39,376      39,285
``dfe_partition``                 2,609        2,694       2,762       2,747
Total                           472,769      493,456     513,094     537,035
==========================  ===========  ===========  ==========  ==========

The count moves only the interpolator, which gains 1,378 cells and
23,127 um2 on the updated kit. The other units differ between the counts by
at most 66 cells, since logic is optimized across the units' boundaries. The
kit update adds most to the arithmetic units and the result queue. At 6 it
adds 1,147 cells to the interpolator, 543 to the crosstalk filter, 498 to the
gain correction, 395 to the result output and 307 to the grid locator.

3.3 Top units
-------------

The cells of each top unit are given below, in the order of the
specification's unit table.

=======================  ===========  ===========  ==========  ==========
Unit                     Released, 6  Released, 8  Updated, 6  Updated, 8
=======================  ===========  ===========  ==========  ==========
``u_link_fifo``                2,694        2,694       3,468       3,468
``u_stream_decoder``             927          927         917         917
``u_pair_dealer``              1,439        1,439       1,565       1,565
``u_west_collector``             595          595         535         535
``u_east_merger``              2,131        2,131       2,094       2,094
``u_scatter_estimator``       11,731       11,731      13,348      13,348
``u_output_stage``               148          148         113         113
``u_reset_control``               68           68          71          71
``dfe_top``                       61           61          67          67
Total                         19,794       19,794      22,178      22,178
=======================  ===========  ===========  ==========  ==========

The area of each top unit (um2) follows.

=======================  ===========  ===========  ==========  ==========
Unit                     Released, 6  Released, 8  Updated, 6  Updated, 8
=======================  ===========  ===========  ==========  ==========
``u_link_fifo``               65,042       65,042      70,148      70,148
``u_stream_decoder``          32,133       32,133      32,229      32,229
``u_pair_dealer``             27,842       27,842      29,243      29,243
``u_west_collector``          10,216       10,216      10,542      10,542
``u_east_merger``             46,907       46,907      48,720      48,720
``u_scatter_estimator``      259,726      259,726     276,019     276,019
``u_output_stage``             4,051        4,051       4,006       4,006
``u_reset_control``            1,822        1,822       1,847       1,847
``dfe_top``                      445          445         488         488
Total                        448,182      448,182     473,243     473,243
=======================  ===========  ===========  ==========  ==========

The top's figures at 8 equal those at 6, because its RTL does not depend on
the count and the partition enters only through its views. Note that the
dealer releases a pair to each partition at most every seven cycles
(``PACE_RELOAD`` of ``pair_dealer``), so the present top deals at the
6-multiplier rate whatever the partition accepts. Pacing from the count
would change a 3-bit constant of the dealer, and a top paced that way was not
synthesized here. On the updated kit the top
gains 2,384 cells and 25,061 um2 (5.6%), most of them in the scatter
estimator (1,617 cells) and the link FIFO (774 cells).

The limits' planned sizes (``cells`` of 36,000 for the partition and 20,000
for the top) lie below these counts on the updated kit: 37,059 for the
partition at 8 and 22,178 for the top. Sign-off counts its own figure, with
buffers and ties aside. The counts above hold 1,038 buffers and 2 ties in
the partition at 8 on the updated kit, and 784 buffers and 2 ties in the top.

4 Partition outline
===================

4.1 Present outline and utilization
-----------------------------------

The frozen partition is 1,400.16 x 1,149.12 um, with its core one row and
eight sites inside the die, from (3.84, 3.78) to (1,396.32, 1,145.34) um.
Utilization, as the project's own floorplan check counts it, is the
standard-cell area without fill, decap and tap cells over the core area less
the macro footprints. The footprints are 4 x 416.64 x 191.34 um for the banks
and 784.48 x 191.34 um for the channel table, 468,982 um2 in all. The
figures below check the definition against the two layouts.

.. code-block:: text

   core         1,392.48 x 1,141.56  = 1,589,599 um2
   less macros  1,589,599 - 468,982  = 1,120,617 um2
   frozen, u06  581,947 / 1,120,617  = 51.9%
   ECO, k09     660,100 / 1,120,617  = 58.9%

4.2 Routed-to-synthesized ratio
-------------------------------

Each layout's routed standard-cell area is divided by the synthesized area of
the same RTL at 6 multipliers on its own kit. The frozen layout was built by
the whole flow from synthesis on the kit as released. The ECO layout carries
the frozen netlist, its banned cells replaced in place and repaired on the
updated kit, and is divided by the updated-kit synthesis of this run.

==============  ====================  ========================  ========
Layout          Routed area (um2)     Synthesized area (um2)    Ratio
==============  ====================  ========================  ========
u06 (frozen)    581,947               472,769 (as released)     1.2309
k09 (ECO)       660,100               513,094 (updated)         1.2865
==============  ====================  ========================  ========

The outline is sized at the ECO's ratio, the larger of the two and the only
one measured on the updated kit. A layout built on the updated kit from
synthesis on will land between the two, since it keeps the frozen flow but
repairs against the heavier wires. Sized at the frozen ratio, the outline
would read 54.3% if the layout came out at the ECO's ratio, while sized at the
ECO's ratio it reads 49.7% at the frozen ratio.

4.3 Outline
-----------

The routed area and the core that holds it at 52% follow from the updated-kit
synthesis at 8.

.. code-block:: text

   routed area   537,035 x 1.2865       =   690,900 um2
   free core     690,900 / 0.52         = 1,328,654 um2
   core          1,328,654 + 468,982    = 1,797,636 um2

The SRAM arrangement stays as the specification places it: the channel
table on the south edge and both bank rows against the east side, with a
40 um halo between the bank rows and the west column. The width is
therefore the west column, the halo, two banks (833.28 um) and 7.68 um of
side margins, and only the west column grows.

The aspect rule is the die's 1.6:1. The die is 300 + 2.5 P wide for a
partition width P, and 2 H + 40 + 60 + 2 x 2.88 um high for a partition
height H (two partitions, the channel, the south band and the core
margins), so that the top's width and height rules meet when

.. code-block:: text

   300 + 2.5 P = 1.6 (2 H + 105.76)
             P = 1.28 H - 52.31

With the core margins of 7.68 um in x and 7.56 um in y, the core then fixes
H, which is rounded up to whole rows and P to whole sites.

.. code-block:: text

   (1.28 H - 60.00) (H - 7.56) = 1,797,636 um2
   H = 1,212.45 um  ->  321 rows of 3.78 um   = 1,213.38 um
   P = 1,499.63 um  ->  3,125 sites of 0.48 um = 1,500.00 um
   core         1,492.32 x 1,205.82    = 1,799,469 um2
   less macros  1,799,469 - 468,982    = 1,330,487 um2
   utilization  690,900 / 1,330,487    = 51.9%
   west column  1,492.32 - 40 - 833.28 =   619.04 um

The outline is summarized below against the frozen one.

==============================  ===================  ===================
Item                            Frozen (u06)         8 multipliers
==============================  ===================  ===================
Outline (um)                    1,400.16 x 1,149.12  1,500.00 x 1,213.38
Sites by rows                   2,917 x 304          3,125 x 321
Outline area (um2)              1,608,952            1,820,070
Core less macros (um2)          1,120,617            1,330,487
West column (um)                519.20               619.04
Standard-cell area (um2)        581,947 (routed)     690,900 (estimate)
Utilization                     51.9%                51.9% (estimate)
Signal pin zone, southern 40%   459.6 um             485.4 um
==============================  ===================  ===================

5 Top outline
=============

The top keeps the 200 um west strip (199.68 um on the site grid), 40 um
channels between the partitions, the 60 um south band, 2.88 um core margins,
and the keep-out of 20% of the width by 25% of the height in the north-east
corner. Its size follows from the partition's.

.. code-block:: text

   width rule    300 + 2.5 x 1,500.00               = 4,050.00 um
   height rule   2 x 1,213.38 + 40 + 60 + 5.76      = 2,532.52 um
                 x 1.6                              = 4,052.03 um
   die width     larger, rounded up to 0.48 um      = 4,052.16 um
   die height    4,052.16 / 1.6                     = 2,532.60 um

The cluster is compared with the frozen die below. The places follow the
top's floorplan script, which snaps them to the site and row grids, and the
frozen column is read from the DEF of run r02.

=====================================  ===================  ===================
Item                                   Frozen (r02)         8 multipliers
=====================================  ===================  ===================
Die (um)                               3,846.72 x 2,404.20  4,052.16 x 2,532.60
Die area (mm2)                         9.248                10.263
Partition columns start at x (um)      199.68, 1,639.68     199.68, 1,739.52
Cluster east edge (um)                 3,039.84             3,239.52
East column width (um)                 806.88               812.64
Keep-out, 20% x 25% (um)               769.34 x 601.05      810.43 x 633.15
Keep-out corner (um)                   3,077.28, 1,803.06   3,241.44, 1,897.56
Gap, partition 1 to keep-out (um)      37.44                1.92
Top of partition 1's pin zone (um)     1,710.83             1,800.79
=====================================  ===================  ===================

Both rules now give nearly the same width, so the keep-out's west edge lies
1.92 um east of the north-east partition, where the frozen die left 37 um.
The rows there are cut with the keep-out as before, and that partition's pin
zone still ends 97 um below it. The top's settings compute this die from the
partition abstract's size, so they need no change for it. The top's own
cells are the same at both counts, and the strip and the east column below
the keep-out grow with the die, so they bound nothing here.

6 Basis of the estimate
=======================

Every figure of sections 4 and 5 rests on synthesis alone, and no layout was
run at 8 multipliers. The routed area is the updated-kit synthesized area at
8 scaled by the ratio of the ECO layout k09 to the updated-kit synthesis at 6,
on the assumption that the flow adds the same share at 8 as at 6 (scan flops,
port buffers, clock tree, hold and setup repair). The frozen ratio of u06
gives 661,054 um2 instead, 4.3% less. The top's figures use the partition
views at 6 multipliers, since none exist at 8, and a top that paces the
partitions at five cycles was not synthesized.

7 Not run
=========

No floorplan, placement, clock tree or routing was run at 8 multipliers, so
utilization, congestion at the SRAM pin edges and timing at 8 are not
measured. No equivalence check, sign-off check or simulation was run on the
new netlists. The 7-multiplier setting was not synthesized.
