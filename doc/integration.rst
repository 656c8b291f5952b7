.. ===========================================================================
.. integration.rst : notes for the chip's top-level integration
.. ===========================================================================

=====================================
Tieke-DFE integration notes
=====================================

1 Block
=======

Tieke-DFE is delivered as one hard macro, ``dfe_top``, of 3,846.72 x
2,404.20 um in IHP SG13G2. It contains four placed copies of the hardened
partition ``dfe_partition`` (1,400.16 x 1,149.12 um), each with five SRAMs.
The top routes signals on Metal1 to TopMetal1 and owns TopMetal2 over its
whole area. The views are those of the kit-update ECO of both levels, built
on the late kit release of section 10.

Every figure in these notes names the run that made it. The partitions of
every level are those of release 1.3, and release runs r08 and r09 rebuilt
them unchanged, every view byte for byte and every GDS shape for shape.
Every top is a new layout of release 1.5, built in run r09. In this release
the east merger takes the next result of partitions 1 and 3 ahead of its
turn and the six-multiplier west collector has a stage register (design
specification, section 9.1). No port, pin, mode, reset rule or port budget
differs from release 1.4. The runs are listed below.

==========  =====================================================  ===============================
Run         Layout or views                                        Sign-off
==========  =====================================================  ===============================
u06         frozen partition, on the kit as released               SIGNOFF PASS
k09, k10    partition ECO on the updated kit (k10 for its          SIGNOFF PASS
            correlation with sign-off)
g41         base partition of the eight-multiplier grade, with     SIGNOFF PASS
            spare cells (section 12)
m03         metal-only revision of the grade partition             SIGNOFF PASS
            (section 13)
r06         release run of release 1.2, for the grade              SIGNOFF PASS
            partition's figures that g41 does not give
r08         release run of release 1.4, for the grade top of       SIGNOFF PASS at every level
            release 1.4 that sections 12.3 and 12.5 compare with
r09         release run of release 1.5 from a clean clone: every   SIGNOFF PASS at every level, and
            partition above, the frozen top, the top ECO, the      every hand-off check passed
            grade's base top and its revision, and the hand-off
            views of every level (``make handoff``)
==========  =====================================================  ===============================

2 Hand-off views
================

``make handoff`` builds the views below for each level into
``build/handoff/partition`` and ``build/handoff/top``. It takes each
level's GDS, netlist and routed database from its ECO, and the partition's
abstract and Liberty from the views that the top ECO was built on. None of
the files is kept in the repository. The source of every file is listed in
``build/handoff/sources.txt`` and its checksum in ``build/handoff/SHA256SUMS``.
The same command builds the views of the eight-multiplier grade (section
12.2) and of its metal-only revision (section 13.3).

==========================================  ============================================================
File                                        Content
==========================================  ============================================================
``dfe_top.gds``                             layout with the partitions and SRAMs merged
``dfe_top.lef``                             abstract, with the keep-out open on every layer
``dfe_top_slow.lib``, ``_typ``, ``_fast``   timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
``dfe_top.v``                               routed netlist, partitions as instances of ``dfe_partition``
``dfe_top_slow.spef``, ``_typ``, ``_fast``  parasitics of the top's own nets at each corner
``dfe_top.sdc``, ``dfe_top_shift.sdc``      constraints of the functional and scan shift modes
``dfe_partition.*``                         the same views of the partition
==========================================  ============================================================

The project's constraints call a helper procedure of its sign-off tool to
count each port delay from the mean clock arrival at the registers. The
hand-off SDC files are plain SDC without that call. They are written by
``scripts/standalone_sdc.tcl``, which reads the project's SDC in OpenSTA on
the routed netlist with the parasitics of all three corners and writes it
back with every value evaluated. Each port delay then names, with
``-reference_pin``, the register clock pin nearest the mean arrival at the
three corners together. ``make handoff`` fails where a hand-off SDC sources
a file or names the helper, where it does not read back in OpenSTA on its
netlist and slow Liberty without a warning, or where it does not give the
same worst setup and hold slack at every corner, and the same unchecked
endpoints, as the project's SDC. In run r09 all four hand-off SDC files
passed these checks.

The parasitics of both levels are extracted from the ECO databases on the
updated kit's rules. The extraction is made once, and the slow and fast
files carry its capacitance scaled by 1.12 and 0.88. ``make handoff``
copies them, the partition's from the views that the top ECO was built on,
and extracts them itself only where a corner is missing. The top netlist
holds the 695 antenna diodes of the layout, and in run r09 each netlist
read its SPEF without a warning.

3 Pins
======

Every signal pin lies on the die edge. The input stream is on the west
edge, the output stream on the east edge, and clocks, resets and scan on
the south edge. The tables of sections 3, 4 and 6 are generated from the
hand-off views of run r09 by the command below, and are given here as it
prints them.

.. code-block:: text

   python3 scripts/handoff_tables.py --lef build/handoff/top/dfe_top.lef \
     --liberty build/handoff/top/dfe_top_slow.lib build/handoff/top/dfe_top_typ.lib \
     build/handoff/top/dfe_top_fast.lib

The pin table below comes from the abstract. The ECO keeps every pin in
place, and the frozen abstract of run r09 (``build/top/abstract/dfe_top.lef``)
gives the same table. Positions are the pin centres along the edge, from the
south-west corner.

=====  ==============  ================  ======  ======  ====================
Edge   Port            Bits              Dir     Layer   Position (um)
=====  ==============  ================  ======  ======  ====================
west   ``clk_link``                      input   Metal3  1,131.90
west   ``in_ready``                      output  Metal3  1,286.46
west   ``in_valid``                      input   Metal3  1,287.30
west   ``in_data``     51:0              input   Metal3  1,288.14 to 1,330.98
south  ``scan_in``     0, 3              input   Metal2  50.40 to 51.36
south  ``scan_in``     7:4, 15:12        input   Metal2  196.32 to 203.04
south  ``scan_out``    0, 7:3, 15:12     output  Metal2  340.32 to 348.96
south  ``clk_core``                      input   Metal2  905.76
south  ``scan_mode``                     input   Metal2  906.72
south  ``scan_en``                       input   Metal2  907.68
south  ``rst_link_n``                    input   Metal2  958.56
south  ``rst_core_n``                    input   Metal2  959.52
south  ``scan_out``    2:1, 11:8, 19:16  output  Metal2  2,940.00 to 2,948.64
south  ``scan_in``     11:8, 19:16       input   Metal2  3,036.00 to 3,042.72
south  ``scan_in``     2:1               input   Metal2  3,238.56 to 3,239.52
east   ``out_valid``                     output  Metal3  1,303.26
east   ``out_ready``                     input   Metal3  1,304.10
east   ``out_data``    31:0              output  Metal3  1,304.94 to 1,330.98
=====  ==============  ================  ======  ======  ====================

Each pin is 0.20 um wide and 0.72 um deep. The bits of a bus are not in
order along the edge, so the chip must connect them by name. The function
of every port is given in the interface description, section 1.

4 Supplies
==========

The block's supply pins are its TopMetal2 straps, which run east-west over
the die. The generated table below lists them from the same abstract, and
the routed database of the top ECO of run r09 (``build/top_eco/dfe_top.def``)
holds the same straps.

===  =========  ==========  =====  ==========  ==========  ====================  ================
Net  Layer      Straps      Count  Width (um)  Pitch (um)  Across (um)           Along (um)
===  =========  ==========  =====  ==========  ==========  ====================  ================
VDD  TopMetal2  horizontal  30     10          60          33.73 to 1,783.73     2.88 to 3,843.84
VDD  TopMetal2  horizontal  10     10          60          1,833.73 to 2,383.73  2.88 to 3,075.28
VSS  TopMetal2  horizontal  30     10          60          18.73 to 1,768.73     2.88 to 3,843.84
VSS  TopMetal2  horizontal  10     10          60          1,818.73 to 2,368.73  2.88 to 3,075.28
===  =========  ==========  =====  ==========  ==========  ====================  ================

The straps in the keep-out's rows end 2 um short of its west side. Under
them the top has vertical TopMetal1 straps of 2 um, VDD and VSS in turn
every 30 um, outside the partitions and below the keep-out (run r09). They
lie inside the abstract's obstruction and are not pins.

TopMetal2 is the kit's top metal, so the chip's grid must join the straps
at their ends. Sign-off fed every strap at its west end (x = 7.88 um) and,
below the keep-out, also at its east end (x = 3,838.84 um). This is the
least favourable feed, with the middle of a strap about 1.9 mm from either
end. The drop figures below hold for these feeds, so the chip must join
every strap at least there.

The specification shares the 3% static drop of each rail as 2.0% inside a
partition and 1.0% in the top grid, from the straps inwards. The chip's own
drop up to the strap ends comes on top of that. The table gives the worst
static drop that sign-off measured on each rail with these feeds.

===================  ======  ======  ======  =============================
Level                VDD     VSS     Limit   Run and workload power
===================  ======  ======  ======  =============================
Top grid             0.107%  0.101%  1.0%    r09, 51.70 mW
Top grid after ECO   0.117%  0.110%  1.0%    r09, 55.89 mW
Partition            0.049%  0.051%  2.0%    u06, 10.19 mW
Partition after ECO  0.053%  0.053%  2.0%    k10, 11.12 mW
===================  ======  ======  ======  =============================

5 Keep-out
==========

The north-east corner of the block, 20% of the width by 25% of the height
from (3,077.38, 1,803.15) um to the die corner, is reserved for the chip's
process monitor and its sense lines to the pad ring. The block's placement
and routing blockages start on the placement grid just outside it, at
x = 3,077.28 um and y = 1,803.06 um. The block places no cell there and
routes no wire there on any layer. In run r09 the floorplan check found
nothing placed and no signal wire inside it, in the frozen top and in the
top ECO. The hand-off abstract leaves it out of the obstructions on Metal1
to TopMetal2, so the chip may place and route its own objects there. The
abstract writer stops with an error if a supply wire of the block ever
enters it.

6 Clocks
========

``clk_core`` (118 MHz, 8.474 ns) enters on the south edge and
``clk_link`` (96 MHz, 10.416 ns) on the west edge. They are asynchronous to
each other. In scan shift both run at 25 MHz (40 ns).

The insertion delay from each clock pin to the block's registers is given
by the timing models as their clock tree paths. The generated table below
comes from the hand-off timing views of run r09, written from the layout of
its top ECO on the updated kit, at an input transition of 0.1 ns. It gives
the earliest and latest register of each clock for a rising edge.

============  ======  =============  ===========
Clock pin     Corner  Earliest (ns)  Latest (ns)
============  ======  =============  ===========
``clk_core``  slow    2.684          3.063
``clk_core``  typ     1.699          1.911
``clk_core``  fast    1.143          1.275
``clk_link``  slow    1.272          1.343
``clk_link``  typ     0.828          0.879
``clk_link``  fast    0.554          0.605
============  ======  =============  ===========

The port budgets of section 8 count from the mean arrival at the block's
registers, which sign-off takes with the constraints' input driver and
derates. The mean arrivals that sign-off reported on the top ECO of run
r09 are listed below.

============  =========  =========  =========
Clock pin     Slow (ns)  Typ (ns)   Fast (ns)
============  =========  =========  =========
``clk_core``  2.836      1.779      1.183
``clk_link``  1.336      0.846      0.563
============  =========  =========  =========

The same run reported a clock skew of 0.162 ns between registers and
0.068 ns between the port registers. The chip's clock tree must balance its
own registers that talk to the block against these arrivals.

7 Resets
========

Each clock domain has an active-low reset pin, ``rst_core_n`` and
``rst_link_n``, on the south edge. Both are asynchronous and enter
two-stage synchronizers in both domains, so they need no timing relation to
either clock. The chip must keep to the sequence below. The result of each
reset is given in the design specification, section 10.2.

====  ========================================================================
Step  Condition
====  ========================================================================
1     At power-up, both reset pins are low together while both clocks run.
2     Each pin stays low for at least 8 cycles of each clock.
3     The pins may then rise in either order. The block accepts input once
      ``in_ready`` is high.
4     Later, either pin may be pulsed low alone, again for at least 8 cycles
      of each clock, with both clocks running.
      Pulses of the two pins may overlap. The block then takes both resets.
====  ========================================================================

``in_ready`` falls just after the second ``clk_link`` edge that samples a
pin low, so a word offered at that edge is still taken. It is high again at
most 5 ``clk_core`` cycles plus 5 ``clk_link`` cycles after the later pin
rises, or 7 ``clk_link`` cycles where that is longer (94.5 ns at the rated
clocks). ``out_valid`` is low
while the core domain is in reset. SRAM contents survive either reset.
While shifting scan chains both pins must be held high, because
``scan_mode`` lets them reset the registers directly.

8 Port timing
=============

Every input is driven in the constraints by ``sg13g2_buf_4`` and every
output loads 10 fF. Each budget counts from the mean clock arrival at the
block's registers, which the hand-off SDC names by ``-reference_pin``.
Clock uncertainty is 0.25 ns on ``clk_core`` and 0.30 ns on ``clk_link``
for setup, 0.05 ns for hold, and 5% derates apply early and late. The
budgets of the functional mode are listed below, with a minimum of 0.0 ns
on every port.

=============================================  ===========  ======  ============
Ports                                          Clock        Dir     Budget (ns)
=============================================  ===========  ======  ============
``in_valid``, ``in_data``                      clk_link     input   4.2
``in_ready``                                   clk_link     output  4.2
``out_valid``, ``out_data``                    clk_core     output  4.2
``out_ready``                                  clk_core     input   4.2
``scan_in[3]``, ``scan_out[3]``                clk_link     both    4.2
other ``scan_in``, ``scan_out``                clk_core     both    4.2
``rst_core_n``, ``rst_link_n``                 none         input   8.474 to the
                                                                    first stage
=============================================  ===========  ======  ============

The input stream comes from the abutting detector-link receiver, and the
output stream goes across the die to the framer, so each side has 4.2 ns of
its period outside the block. The reset pins are bounded by one core period
to the first synchronizer stage, without a hold check. In the functional
mode ``scan_en`` and ``scan_mode`` are held low.

In scan shift mode ``scan_en`` and ``scan_mode`` are held high. The scan
ports and both reset pins are budgeted 12.0 ns at the tester, each on the
clock of its own domain (``clk_link`` for chain 3 and ``rst_link_n``), and
the functional ports keep their 4.2 ns. Each reset pin is also bounded by
one shift period (40 ns) into the other domain, without a hold check.

The block's crossings between the two clocks lie inside it and are bounded
in its constraints. The top's timing models leave out path exceptions given
with ``-to`` or ``-through``, so they can be tighter than the block on the
crossing paths.

9 Test
======

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``,
and every flip-flop lies on exactly one of them. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and no chain inverts. The lengths below
were traced in the routed netlists of the frozen top and the top ECO by
``make scan-shift`` (in ``make frozen-checks`` and ``make eco-checks`` of
run r09), and both give the same chains. Both runs also shifted every chain
with no wrong bit.

================  ==============  ======
Chains            Domain          Length
================  ==============  ======
0                 top, core       1,284
1                 top, core       2,310
2                 top, core       2,311
3                 top, link       867
4, 8, 12, 16      partition       1,029
other, 5 to 19    partition       1,030
================  ==============  ======

Chains 4m + 4 to 4m + 7 belong to partition m. In shift mode ``scan_en`` and
``scan_mode`` are high, both clocks run at 25 MHz and both reset pins are
held high. ``scan_en`` also opens every clock gate, and ``scan_mode``
bypasses the reset synchronizers. After shift mode, both reset pins are held
low together, as at power-up, before normal operation.

10 Kit release
==============

The views belong to the IHP SG13G2 kit as installed, with the late release
applied by ``make kit-update``. The release is written beside the installed
kit, which it leaves untouched, and changes the items below.

==========================================  =====================================
Item                                        Change
==========================================  =====================================
``sg13g2_dlygate4sd1_1``, ``_sd2_1``,       banned, removed from the Liberty of
``_sd3_1``, ``sg13g2_a21oi_1``,             every corner
``sg13g2_a22oi_1``, ``sg13g2_a221oi_1``,
``sg13g2_o21ai_1``
Metal1 to Metal5 capacitance                raised by 12% in the technology LEF,
                                            the layer RC and the extraction rules
TopMetal1, TopMetal2, vias, SRAM views      unchanged
==========================================  =====================================

Both hand-off netlists hold no banned cell. The ECOs replaced 9,121 banned
instances in the partition (k09) and 4,860 in the top (r09). The frozen
layouts (u06, r09) were built and signed off on the kit as released, and
their netlists still hold those cells.

11 Estimates and open items
===========================

The figures below rest on models rather than on the layout, so they are
estimates.

* The top's timing, its Liberty views and the clock table of section 6 time
  each partition by the partition's Liberty model. The project's flat
  timing across the hierarchy (run r09) checks them. On the frozen levels
  it found the worst setup path inside a partition at +0.828 ns and the
  worst hold at +0.062 ns (fast), against +1.254 ns and +0.049 ns in the
  top's sign-off. On the ECO levels it found +0.051 ns of setup inside
  partition 1 and +0.033 ns of hold, against +0.787 ns and +0.122 ns in the
  sign-off of the top ECO. Sign-off of k10 reads +0.149 ns and +0.029 ns
  inside the partition. The flat check takes the router's extraction, which
  reads 2 to 6% more capacitance than sign-off's and up to 0.13 ns less
  setup slack on the worst paths (run k10).
* The SRAMs are timed by the kit's own Liberty views at three corners. The
  fast view is characterized at -55 C, against -40 C for the cells, and the
  SRAM views carry no part of the update's 12% capacitance.
* Power counts each partition with the power of its own run, from activity
  without cell delays, so glitch power is left out. The static drop of
  section 4 follows from it.
* The slow and fast parasitics are the one extraction scaled by 1.12 and
  0.88, not extractions of their own.

One target of the project's own checks stands open. The utilization of the
ECO partition reads 58.6% against the specification's 52% (run k10),
because the replacements of the banned cells add about 83,000 um2 to the
frozen cells inside the frozen outline. It changes none of the views.

12 Eight-multiplier grade
=========================

12.1 Block
----------

The eight-multiplier grade (sign-off configurations ``dfe_top_m8`` and
``dfe_partition_m8``) is a second build of the same block with
``MULTIPLIERS`` = 8. It is delivered as the hard macro ``dfe_top`` of
3,979.68 x 2,487.30 um, holding four copies of ``dfe_partition`` of
1,470.72 x 1,190.70 um. Both levels are built on the updated kit of
section 10 from synthesis on, with no ECO, so neither netlist has ever held
a banned cell. The module, port and clock names are those of the block
above, so a chip takes either grade by its views alone. The grade's layouts
are the base with spare cells. The partition is that of run g41, which
release runs r06, r08 and r09 rebuilt unchanged and signed off, and its
figures in this section come from run r06. The top is a new layout of
release 1.5, built with its spare cells and signed off in release run r09,
and its figures come from run r09. It replaces the tops of run g51
(releases 1.2 and 1.3) and run r08 (release 1.4).

Nothing differs from the six-multiplier block of sections 1 to 11 at the
ports. Every port keeps its name, width, direction, clock and edge, the
modes, the reset sequence of section 7, the port budgets of section 8 and
the 20 chains' ports of section 9 stand as given there, and the output
order still equals the input order of the pairs. Only the rate, the layout
and the chain lengths change, as the table below shows.

===========================================  ==========================  ==========================
Item                                         Six multipliers             Grade
===========================================  ==========================  ==========================
Pair interval of a partition                 7 core cycles               5 core cycles
Throughput, workload run                     67.42 M pairs/s (run r09)   94.40 M pairs/s (run r09)
Latency, FIFO read to output register        37 core cycles (run r09)    37 core cycles (run r09)
Latency, input transfer to output register   38 core cycles (run r09)    38 core cycles (run r09)
Block outline                                3,846.72 x 2,404.20 um      3,979.68 x 2,487.30 um
Partition outline                            1,400.16 x 1,149.12 um      1,470.72 x 1,190.70 um
Keep-out                                     769.34 x 601.05 um          795.94 x 621.82 um
Partition scan chains                        1,029 and 1,030 flops       1,060 and 1,061 flops
Kit                                          updated by ECO              updated from synthesis
===========================================  ==========================  ==========================

The throughput is measured by the top testbench's workload within a view
and must be at least 94.0 M pairs/s. The latency from the FIFO read is
counted by ``make latency-check MULTIPLIERS=8`` at the full rate and stays
under the bound of 42 cycles. At a low input rate it is 36 cycles (run r09).
The latency from the input transfer of the releasing word is measured by
the top testbench against the bound of the design specification, section 9.
Each partition's four chains hold 4,243 flip-flops (one chain of 1,060 and
three of 1,061), and the top's four chains 6,953 (run r09). The spare
flip-flops (8 in each partition, 5 in the top) are on no chain.

12.2 Hand-off views
-------------------

``make handoff-m8``, which ``make handoff`` also runs, builds the files of
section 2 under the same names into ``build/handoff/partition_m8`` and
``build/handoff/top_m8``. The source of every file is listed in
``build/handoff/sources_m8.txt`` and its checksum in
``build/handoff/SHA256SUMS_m8``. The sources are listed below.

===========================================  ===============================================================
File                                         Source
===========================================  ===============================================================
``dfe_partition.gds``                        ``build/partition_m8/final`` (``make partition_m8-handoff``)
``dfe_partition.lef``, ``.lib``, ``.spef``   ``build/partition_m8/abstract`` (``make partition_m8-handoff``),
                                             the views that the grade top was built on
``dfe_top.gds``                              ``build/top_m8/final`` (``make top_m8-views``), with the
                                             partitions and SRAMs merged
``dfe_top_slow.spef``, ``_typ``, ``_fast``   ``build/top_m8/parasitics``, the extraction of the flat timing
                                             check
``dfe_top.lef``, ``dfe_top_*.lib``           written by the hand-off from the top's routed database
``dfe_partition.v``, ``dfe_top.v``           written by the hand-off from each level's routed database
``*.sdc``                                    written by the hand-off as in section 2
===========================================  ===============================================================

Both levels are extracted once on the updated kit's rules, with every via at
the technology LEF's resistance, and the slow and fast files carry the
typical capacitance scaled by 1.12 and 0.88. The flow's own netlists leave
out the antenna diodes, which the parasitics name, so the hand-off writes
each netlist from its routed database with the diodes (25 in the partition,
666 in the top) and without fill and decap cells. Apart from the diodes,
each equals line for line the flow's netlist in ``build/partition_m8/final``
or ``build/top_m8/final``, which the grade's own scan shift and gate-level
runs read. Every netlist then reads its parasitics of all three corners
without a warning. The top's abstract leaves the keep-out out of its
obstructions, as section 5 describes.

The hand-off SDC files of the grade are checked as those of section 2.
In run r09, ``make handoff`` passed all 16 checks of the grade's four SDC
files, and the worst slack of each file at every corner equalled that of
the project's SDC. At the slow corner in the functional mode it is
+0.530 ns in the partition and +1.121 ns in the top, in the hand-off's own
timing session, which is not sign-off's. ``make
fault-handoff_m8_sdc_helper``, ``fault-handoff_m8_sdc_unmatched`` and
``fault-handoff_m8_sdc_uncertainty`` plant a helper call, a missing
register and a lost clock uncertainty in a copy of the grade partition's
SDC, and the checks failed on each in the build of run r06.

12.3 Pins
---------

The tables of sections 12.3 to 12.5 are printed by the command of section 3
from the grade's hand-off views in ``build/handoff/top_m8``, as run r09
wrote them. The pins are listed below, in the form of section 3.

=====  ==============  =============================================================  ======  ======  ====================
Edge   Port            Bits                                                           Dir     Layer   Position (um)
=====  ==============  =============================================================  ======  ======  ====================
west   ``clk_link``                                                                   input   Metal3  1,997.10
west   ``in_ready``                                                                   output  Metal3  1,997.94
west   ``in_valid``                                                                   input   Metal3  1,998.78
west   ``in_data``     5:4, 15:13, 23:22, 29, 42, 47:44, 51:49                        input   Metal3  1,999.62 to 2,012.22
west   ``in_data``     21, 26, 30                                                     input   Metal3  2,035.74 to 2,037.42
west   ``in_data``     28, 38, 48                                                     input   Metal3  2,076.90 to 2,079.42
west   ``in_data``     11, 17, 19, 34                                                 input   Metal3  2,105.46 to 2,128.98
west   ``in_data``     3:0, 10:6, 12, 16, 18, 20, 25:24, 27, 33:31, 37:35, 41:39, 43  input   Metal3  2,149.14 to 2,196.18
south  ``scan_in``     0, 3                                                           input   Metal2  50.40 to 51.36
south  ``scan_in``     7:4, 15:12                                                     input   Metal2  196.32 to 203.04
south  ``scan_out``    0, 7:3, 15:12                                                  output  Metal2  340.32 to 348.96
south  ``clk_core``                                                                   input   Metal2  936.48
south  ``scan_mode``                                                                  input   Metal2  937.44
south  ``scan_en``                                                                    input   Metal2  938.40
south  ``rst_link_n``                                                                 input   Metal2  993.12
south  ``rst_core_n``                                                                 input   Metal2  994.08
south  ``scan_out``    2:1, 11:8, 19:16                                               output  Metal2  3,081.12 to 3,089.76
south  ``scan_in``     11:8, 19:16                                                    input   Metal2  3,177.12 to 3,183.84
south  ``scan_in``     2:1                                                            input   Metal2  3,379.68 to 3,380.64
east   ``out_data``    31:0                                                           output  Metal3  1,173.06 to 1,201.62
east   ``out_ready``                                                                  input   Metal3  1,209.18
east   ``out_valid``                                                                  output  Metal3  1,210.02
=====  ==============  =============================================================  ======  ======  ====================

The input stream's pins stand beside the link FIFO's region, about 725 um
above the horizontal channel, where the six-multiplier block of section 3
has them level with the channel. The grade's larger west collector and the
pair dealer fill the west strip at the channel's mouth (runs g13 and g15).
The ``in_data`` bits are spread in five groups over 197 um of the edge, so
the chip must connect them by name. The south pins keep their order but
not their positions, and the east pins lie 93 to 157 um lower than in the
six-multiplier block, pin by pin, with ``out_ready`` and ``out_valid`` above
the ``out_data`` bits. Against the grade of release 1.4 (run r08), the
``in_data`` bits fall into other groups, the other west pins lie 0.84 um
higher and the east pins move by up to 44 um, while the south pins keep
their places. Against releases 1.2 and 1.3 the ``in_data`` bits also fall
into other groups and the east pins lie at least 134 um lower. A chip built
on the views of an earlier release must therefore route both streams again.

12.4 Supplies and keep-out
--------------------------

The supply straps are listed below, in the form of section 4.

===  =========  ==========  =====  ==========  ==========  ====================  ================
Net  Layer      Straps      Count  Width (um)  Pitch (um)  Across (um)           Along (um)
===  =========  ==========  =====  ==========  ==========  ====================  ================
VDD  TopMetal2  horizontal  31     10          60          15.31 to 1,825.31     2.88 to 3,976.80
VDD  TopMetal2  horizontal  11     10          60          1,875.31 to 2,485.31  2.88 to 3,181.36
VSS  TopMetal2  horizontal  31     10          60          0.31 to 1,810.31      2.88 to 3,976.80
VSS  TopMetal2  horizontal  11     10          60          1,860.31 to 2,470.31  2.88 to 3,181.36
===  =========  ==========  =====  ==========  ==========  ====================  ================

Sign-off fed every strap at its west end (x = 7.88 um) and, below the
keep-out, also at its east end (x = 3,971.80 um), so the chip must join
every strap at least there. With these feeds runs r09 (top) and r06
(partition) measured the worst static drop below, against the limits of
section 4.

===================  ======  ======  ======  =============================
Level                VDD     VSS     Limit   Run and workload power
===================  ======  ======  ======  =============================
Top grid             0.123%  0.131%  1.0%    r09, 58.80 mW
Partition            0.036%  0.043%  2.0%    r06, 11.42 mW
===================  ======  ======  ======  =============================

The keep-out covers 20% of the width by 25% of the height, from
(3,183.74, 1,865.48) um to the die corner. The abstract's obstructions stop
at x = 3,183.36 um and y = 1,863.54 um on every layer from Metal1 to
TopMetal2, and the straps in the keep-out's rows end 2.4 um short of its
west side.

12.5 Clocks
-----------

The insertion delays of the grade's timing views are listed below, at an
input transition of 0.1 ns for a rising edge.

============  ======  =============  ===========
Clock pin     Corner  Earliest (ns)  Latest (ns)
============  ======  =============  ===========
``clk_core``  slow    2.182          2.684
``clk_core``  typ     1.415          1.723
``clk_core``  fast    0.984          1.171
``clk_link``  slow    1.355          1.440
``clk_link``  typ     0.879          0.949
``clk_link``  fast    0.599          0.670
============  ======  =============  ===========

The mean arrivals at the block's registers that sign-off reported in run
r09 are listed below. The port budgets of section 8 count from them.

============  =========  =========  =========
Clock pin     Slow (ns)  Typ (ns)   Fast (ns)
============  =========  =========  =========
``clk_core``  2.386      1.544      1.072
``clk_link``  1.357      0.876      0.607
============  =========  =========  =========

The same run reported a clock skew of 0.246 ns between registers and
0.148 ns between the port registers of ``clk_core`` (scan shift mode, slow
corner). At the slow corner the core clock arrives 0.45 ns earlier than in
the six-multiplier block of section 6 (2.386 against 2.836 ns), 0.39 ns
earlier than in the grade of release 1.4 (2.774 ns, run r08) and 0.86 ns
earlier than in the grade of releases 1.2 and 1.3 (3.242 ns), so a chip
that moves from one layout to another must balance its clock tree again.

12.6 Estimates
--------------

The estimates of section 11 hold for the grade as well. Its flat timing
across the hierarchy found +0.529 ns of setup and +0.015 ns of hold (run
r09, ``make grade-checks``), against +0.639 ns and +0.043 ns inside the
partition and +1.184 ns and +0.060 ns at the top in sign-off. The worst
flat hold path runs from ``scan_in[2]`` into a scan input of the scatter
estimator at the fast corner. The grade top's ends that detailed routing
takes below 0.05 ns of hold are repaired on its routed wiring before the
fill. The layout of run r09 needed no such repair.

13 Metal-only revision
======================

13.1 Block
----------

The metal-only revision of the eight-multiplier grade (sign-off
configurations ``dfe_partition_m8_metal`` and ``dfe_top_m8_metal``) is
delivered as the same hard macro ``dfe_top``, with four copies of the
revised ``dfe_partition``. Its base is the grade's layout with spare cells.
The revision changes one rule of the output word. A path length that the
design specification, section 5.8, would give as 65,535, exactly or as a
clamped overflow, is given as 65,534, because the output framer takes
0xFFFF in a path-length field as its no-data code. Each of the two path
lengths of ``out_data`` follows the rule on its own.

Nothing else changes at the ports. Every port, the word layout, the
latency, the rate, the configuration packets, the modes, the reset
sequence, the port budgets and the scan chains stand as for the grade in
section 12, and the output order still equals the input order of the
pairs. The table below lists what a chip sees of the revision.

===========================================  ==========================  ==========================
Item                                         Grade                       Revision
===========================================  ==========================  ==========================
Path length of 65,535, exact or clamped      65,535                      65,534
Every other path length                      as computed                 unchanged
Outline, pins, supply straps, keep-out       section 12                  unchanged (run r09)
Scan chains                                  section 12.1                unchanged (run r09)
Abstract, netlist, top's own parasitics      section 12.2                unchanged (run r09)
Timing views                                 section 12.5                rewritten (run r09)
===========================================  ==========================  ==========================

The revised partition keeps every cell of the base partition as the same
cell in the same place. Its change is built from spare cells that the base
already holds, and only the nets whose pins change are routed again. The
revised top is the base top with the revised partition merged into its
GDS. Its DEF is the base top's file byte for byte, so its own cells, wiring,
pins, supply straps and keep-out are those of the base, and ``make
identity-top_m8_metal`` compares its outline, rows, pins and partition
places with the base top's. In run r09 the revised top's DEF equalled the
base top's byte for byte, none of the 136 pins differed, both levels kept
94.40 M pairs/s and a latency of 37 cycles at the full rate, and every
chain of both revised netlists shifted with no wrong bit.

The base layouts of this section are those of section 12, the partition of
run g41 and the top of run r09, so a chip that takes the revision takes the
pins and supplies of section 12 and the revision's own timing views.

13.2 Masks
----------

A metal-only revision re-makes only the masks of the layers whose shapes
change. ``make gds-top_m8_metal`` compares the revised GDS with the base's
by a geometric XOR of each layer, hierarchy kept. It checks that the
partition inside the revised top is the revised partition's GDS exactly,
and that every layer on which the revised top differs from the base top is
one on which the revised partition differs from the base partition. The
layers of run r09 are listed below.

==========================================  ============================================
Layers                                      Revision (run r09)
==========================================  ============================================
Metal2, Metal3, Metal4                      changed, inside the partitions only
Via1, Via2, Via3                            changed, inside the partitions only
Metal1                                      unchanged
Metal5, Via4, TopMetal1, TopVia1            unchanged
TopMetal2, TopVia2 and base layers          unchanged
==========================================  ============================================

The revision therefore needs six new masks. The new wiring's Metal1 shapes
lie within shapes that the base already holds, so the Metal1 mask stays as
it is.

13.3 Hand-off views
-------------------

``make handoff-m8-metal``, which ``make handoff`` also runs, builds the
files of section 2 under the same names into
``build/handoff/partition_m8_metal`` and ``build/handoff/top_m8_metal``.
The source of every file is listed in ``build/handoff/sources_m8_metal.txt``
and its checksum in ``build/handoff/SHA256SUMS_m8_metal``. The sources are
listed below.

===========================================  ===============================================================
File                                         Source
===========================================  ===============================================================
``dfe_partition.gds``, ``.lef``, ``.lib``,   the revised partition in ``build/partition_m8_metal``, with the
``.spef``                                    views that the revised top reads
``dfe_top.gds``                              ``build/top_m8_metal/final`` (``make top_m8_metal``), the base
                                             top's DEF streamed with the revised partition's GDS
``dfe_top_slow.spef``, ``_typ``, ``_fast``   ``build/top_m8_metal/parasitics``, the extraction of the flat
                                             timing check
``dfe_top.lef``, ``dfe_top_*.lib``           written by the hand-off from the base top's routed database,
                                             with the revised partition's Liberty
``dfe_partition.v``, ``dfe_top.v``           written by the hand-off from each level's routed database
``*.sdc``                                    written by the hand-off as in section 2
===========================================  ===============================================================

The top's abstract and netlist are written from the base top's database,
so a chip that holds the base's views need change only the GDS and the
timing models. In run r09 the top's abstract, netlist, parasitics and SDC
files equalled byte for byte those written from the base top in the same
build. Its timing models differed only where the partitions' views enter
them, in the arcs of the partitions' scan ports (chains 4 to 19) and in the
pulse width, period and clock tree paths of ``clk_core``. The hand-off SDC
files of the revision are checked as those of section 2, and all 16 checks
of run r09 passed. At the slow corner in the functional mode the hand-off's
own timing session gave +0.528 ns of setup in the partition and +1.123 ns
in the top.

13.4 Timing
-----------

The revised top is timed flat with the revised partition at the slow and
fast corners in both modes (``make flat-timing-m8-metal``), as the grade's
flat check of section 12.6 times the grade. The table gives its figures
and those of the sign-off of both revised levels, against the base.

=====================================  ================  ================
Figure                                 Base              Revision
=====================================  ================  ================
Partition setup / hold, sign-off (ns)  +0.639 / +0.043   +0.638 / +0.043
Top setup / hold, sign-off (ns)        +1.184 / +0.060   +1.186 / +0.060
Flat setup / hold (ns)                 +0.529 / +0.015   +0.528 / +0.015
Static drop, partition and top         0.043%, 0.131%    0.043%, 0.131%
=====================================  ================  ================

The base's figures are those of runs g41 (partition) and r09 (top), and
the revision's those of runs m03 (partition) and r09 (top, flat timing and
drop). The worst flat hold path of both is the one of section 12.6.
