.. ===========================================================================
.. g41-grade-partition-spares.rst : grade partition with spare cells
.. ===========================================================================

============================================
g41 Grade partition with spare cells, routed
============================================

1 Run
=====

The grade partition was built again from synthesis to GDS with spare
cells made after global placement (``flow/scripts/spare_cells.tcl``, called
from the post-global-place hook where ``SPARE_CELLS`` is set), at commit
0a3ac1e, 8 threads, on the grade's RTL frozen at a9f3849
(``make -o kit-update partition_m8-finish partition_m8-handoff``). The
released partition sets no spare and is unchanged. A rebuild from
commit 1622131 in a folder of its own gave the same placed and final DEF
and final netlist, byte for byte. The released partition and top were
built again in this build folder (``make frozen-top``). Their DEF,
netlists, parasitics, abstract and timing views are byte for byte those
of run r05, and their GDS files are equal once the record dates are set
to zero.

2 Spares
========

A cluster holds one INV, BUF, NAND2, NOR2, AND2 and OR2 at drive 2 and one
NAND4 (drive 1, the library's only one). The rarer NOR4, XOR2 and MUX2 are
added only to the clusters that make every cell reach a full cluster
within 250 um. The clusters are placed by query from where global placement
put the cells. The script takes the bins of 15 um that hold logic and
keeps taking the bin that brings the most uncovered cells within 146 um,
that is 150 um less 4 um for legalization. It then drops any cluster that
others already cover. Every input is tied low through a tie cell of at
most 8 loads, every output is open, and dont_touch is set on the gates and
the ties. Detailed placement legalizes the clusters with the rest.

Full clusters everywhere would have needed about 36 clusters of 149 um2
and 8 flops, about 6,000 um2. That gives 51.96% before any change in repair,
with 6,579 um2 of headroom at the grade's 51.5%. The rarer kinds therefore
alternate. This leaves 38 clusters, 14 of them full, at 4,848 um2.

The path-length clamp lies behind the final-sum registers of the
interpolator. Its registers ``final_first`` and ``final_second`` were placed
about 200 um apart (around 758, 694 and 965, 700 um), so each gets a cluster
of its own at the mean place of its 18 registers (``SPARE_ANCHORS``). For
one path length the rule needs a 15-input AND and a gate or two, which
means four NAND4 into a NOR4, then a NOR2 and an AND2 for the overflow and
bit 0, about 7 gates. Each clamp cluster holds five NAND4, two NOR4, two
NOR2, two AND2 and two INV (``SPARE_ANCHOR_CELLS``), so a second change or
a timing repair there also finds its gates. It also holds one of every
other kind. The two clusters take 597 um2.

Eight flops (``sg13g2_dfrbp_1``) are spread over the clusters, each the
farthest from those already chosen, but only among clusters with at least
eight of the clock's registers within 50 um. On the top a flop in the link
FIFO's corner of the strip had turned the clock tree through the channel
(run g51), and the partition takes the same rule. The flops are free of
dont_touch, their clock pins are on ``clk_core`` before the tree, D is tied
low and RESET_B high. After the tree each hangs on a leaf of the register
tree. A query of the final database found all 437 spares, dont_touch on the
429 gates and ties, and every connection as made.

3 Figures
=========

The table compares run g02 (the grade without spares) with this layout.
The flow's figures are at the slow corner, and sign-off's come from the
whole run of section 5. Utilization is the project's own figure.

==============================================  ==============  ==========================
Item                                            g02             g41
==============================================  ==============  ==========================
Spare cells                                     none            437 (38 clusters, 14 full)
Spare area (um2)                                --              4,848
Placed timing, slow (ns)                        +0.885          +0.885
Utilization, placed                             49.4%           49.8%
Hold cells after the tree                       1,842           1,821
Overflow, first global route (tracks)           2,526           2,244
Overflow after the repairs (tracks)             0               0
Setup, slow, global route (ns)                  +0.88           +0.83
Router violations, final                        0               0
Setup, flow's final report (ns)                 +0.93           +0.67
Utilization, final                              51.5%           51.9%
Standard-cell area, final (um2)                 649,660         655,376
Hold cells, final                               2,099 (2.35%)   2,055 (2.28%)
Setup, slow, sign-off (ns)                      +0.831          +0.639
Hold, fast, sign-off (ns)                       +0.089          +0.043
Power, workload (mW)                            11.08           11.42
Static IR drop, worst rail                      0.037%          0.043%
Wire length, sign-off (um)                      1,682,320       1,689,640
==============================================  ==============  ==========================

The spares count by kind as follows.

===========  ======  ===========  ======  ===========  ======
Kind         Count   Kind         Count   Kind         Count
===========  ======  ===========  ======  ===========  ======
inv_2        40      and2_2       40      mux2_2       14
buf_2        38      or2_2        38      dfrbp_1      8
nand2_2      38      nor4_2       16      tielo        97
nor2_2       40      xor2_1       14      tiehi        8
nand4_1      46
===========  ======  ===========  ======  ===========  ======

The worst setup path at sign-off is now a multiplier of lane 7,
``g_lane[7].operand_weight[2]`` to ``g_lane[7].product[29]`` (+0.639 ns). In
run g02 the worst lane path had +0.931 ns. In the flow's final report that
path is launched 0.19 ns after its capture clock. The lane's cells and the
tree around them moved once the spares changed the placement, and no spare
lies on the path. The worst hold end is ``scan_in[0]`` into
``u_partition_input.capture_offered`` (+0.043 ns, fast).

4 Own checks
============

The floorplan check reports the spares on the routed DEF
(``make routed-floorplan-partition_m8``):

.. code-block:: text

   PASS  utilization          51.9% (target 52%): 655376 um2 of cells over 1261999 um2 of core less macros
   PASS  spare_cells          437 cells in 38 clusters (14 full), 4848 um2, 0.74% of the standard cells: inv_2 40, buf_2 38, nand2_2 38, nor2_2 40, nand4_1 46, and2_2 40, or2_2 38, nor4_2 16, xor2_1 14, mux2_2 14, dfrbp_1 8, tielo 97, tiehi 8
   PASS  spare_ties           every input on one of 105 tie cells of at most 8 loads, every output open, 8 flops clocked from clk_core
   PASS  spare_places         none in a macro, a placement blockage
   PASS  spare_reach          greatest distance from a cell to a cluster 149.0 um (at most 150), to a full cluster 241.9 um (at most 250), over 43582 cells, farthest hold34356 at (1465.9, 534.9)
   PASS  scan_registers       all 4243 registers are scan registers
   PASS  scan_coverage        every scan register is on a chain
   PASS  spare_flops          8 spare flops on no chain, counted apart from the 4243 registers above

Two new fault targets plant a bad spare in a copy of the DEF, and the check
fails on each (``make fault-partition_m8_spare_removed
fault-partition_m8_spare_banned``, both in CI):

.. code-block:: text

   FAIL  spare_cells          1 found, first: cluster 00 lacks sg13g2_nand2_2
   FAIL  spare_cells          1 found, first: spare_00_a21oi_0 is the banned sg13g2_a21oi_1

The placed netlist with its spares was proved equal to the RTL
(``make partition_m8-placed-equivalence``: ``Verdict: EQUIVALENT`` for RTL
against synthesis and, in strict mode, synthesis against the placed
stage). The scan shift of the routed netlist passed, and its trace names
the spare flops apart (``make scan-shift-m8``):

.. code-block:: text

   4243 scan flops of dfe_partition on 4 chains
   8 flops without a scan input outside the chains, 8 of them spare flops
   SCAN PASS 4 chains of partition, 1317 shift cycles

5 Sign-off
==========

The whole sign-off ran twice on this layout. The first run
(``signoff run signoff/dfe_partition_m8.toml -j 6``) passed every check but
``record``, whose setup slack and power had moved past 2% of run g02's:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
         fail power_mw: 11.424, recorded as 11.084 (within 0.222)
         fail setup_slack_ns: 0.63911, recorded as 0.8314 (within 0.169)
   SIGNOFF FAIL dfe_partition_m8 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The run was repeated whole with ``--record``, which wrote the new figures
to ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 180 s
   PASS  gatesim      18 of 18 items passed, 786 s
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1236 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfe_partition_m8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Equivalence and structure see the spares as unloaded logic. ``equiv``
proved 4,243 of 4,243 registers, so the spare flops, which drive nothing,
were not compared, and ``structure`` listed no finding.

6 Not checked
=============

The floorplan check reads the DEF, which does not hold dont_touch, so that
setting was read once from the final database and is not checked on every
build. The four-state reset check (``make xcheck-m8``) runs on the RTL,
which has no spares. The four-state gate-level runs of the grade top's
bench on both routed netlists include them (run g51). The reach of 149.0 um
stands 1 um inside the 150 um limit, because repair and hold buffers placed
after the spares lie further out than the cells that the cover was made
for. The rise of 0.34 mW in power was not analyzed.
