.. ===========================================================================
.. g51-grade-top-spares.rst : grade top with spare cells
.. ===========================================================================

=======================================
g51 Grade top with spare cells, routed
=======================================

1 Run
=====

The grade top was built again from synthesis to GDS on the views of the
grade partition with spares (run g41), with spare cells made after global
placement (``flow/scripts/spare_cells.tcl`` from the top's post-global-place
hook), at commit 1622131, 8 threads
(``make -o kit-update top_m8-finish top_m8-views``). The top's synthesis
reads the partition's timing views, so it was run again on those of run
g41. That gave 23,728 cells, where run g15 had 23,674 on the views of run
g02.

2 Spares
========

The top has room, so every cluster is full. It holds one INV, BUF, NAND2,
NOR2, NOR4, AND2, OR2 and MUX2 at drive 2, one NAND4 and one XOR2 (drive 1,
the library's only ones), and three tie cells. The clusters cover the
cells of the top's units outside the channels: the west strip, the east
column and the reset control in the south band. The repeaters and the
port, clock and hold buffers (cells of no unit, along the die's edges and
in the channels) and every cell in a channel are left to the nearest
cluster. No spare may lie in the partition cluster's box, the keep-out or
another blockage. The channels' repeaters are served from the clusters at
the channels' ends, at (52, 1,237) um in the strip beside the channel's
mouth and at (3,194, 1,194) um at the column's west edge. Cluster 33 at
(1,670, 36) um serves the reset control.

Three builds came before the adopted one.

- The first spread its five flops to the clusters farthest apart. One
  landed in the strip's north corner, among the link FIFO's registers,
  where the core clock has few sinks. The tree builder then ran its trunk
  across the horizontal channel (``clkbuf_3_0_0_clk_core`` at 1,082, 1,274 um,
  with three clock buffers in the channel's rows). Global route ended with
  88 edges over the adjusted capacity, 116 of 132 report entries along the
  channel. The same build with no spare flop gave 13. Spare flops now go
  only to clusters with at least eight of the clock's registers within
  50 um, which gave 12 edges. The partition takes the same rule (run g41).
- The top netlist of those builds had been synthesized on the views of an
  earlier partition build, so it was synthesized again on run g41's views.
  That build gave 15 edges, but the greatest distance from a cell to a
  cluster was 151.5 um. A link FIFO register at the strip's east edge had
  moved about 6 um between global placement and routing.
- The top's cover therefore leaves 8 um for that move (``SPARE_DRIFT``),
  where the partition's 4 um sufficed. That build found a cell of the
  dealer in the channel's rows, 484.5 um from any cluster, so the reach
  counts only the cells outside the channels.

The adopted build has 47 clusters (15 in the strip, 31 in the column, one
at the reset control) and 5 flops, 7,292 um2 in all, 1.08% of the top's
standard-cell area. The plan's estimate was 1.3%. The column's cells fill
only its upper part, and the cover follows where the cells are.

3 Figures
=========

The table compares run g15 (the grade top without spares) with this
layout. Global-route figures are after the stage's repairs unless stated.
The congestion report's entries are counted in the strip (x below 200 um)
and along the channel.

==============================================  ==============  ==============
Item                                            g15             g51
==============================================  ==============  ==============
Spare cells                                     none            621 (47 clusters)
Spare area (um2)                                --              7,292 (1.08%)
Synthesized cells                               23,674          23,728
Edges over the adjusted capacity, first pass    27              20
Edges over the adjusted capacity                18              10
Report entries, strip / channel / east edge     14 / 3 / 1      17 / 3 / 0
Tightest gcells, share of routable capacity     100%            93%
Router violations, first pass and final         466, 0          478, 0
Setup, flow's final report (ns)                 +1.51           +0.84
Hold cells (own check)                          458, 0.52%      177, 0.19%
Standard-cell area, sign-off (um2)              671,303         674,911
Setup, slow, sign-off (ns)                      +0.970          +0.655
Hold, fast, sign-off (ns)                       +0.063          +0.051
Static drop, top grid, worst rail               0.120%          0.139%
Power, workload (mW)                            57.23           58.91
Wire length, sign-off (um)                      2,256,500       2,261,950
==============================================  ==============  ==============

The worst setup path at sign-off is now the synchronized core reset to
partition 3, ``u_reset_control.u_core_pins.data_out[0]`` to
``u_partition3/rst_core_n`` (+0.655 ns, func, slow). In run g15 the worst
was the estimate path (+0.970 ns). The worst hold end is ``scan_in[1]`` into
``u_east_merger.g_order[10].code[2]`` (+0.051 ns, fast). The cause of the
reset path's loss was not traced.

4 Own checks
============

The floorplan check reports the spares on the routed DEF
(``make routed-floorplan-top_m8``):

.. code-block:: text

   PASS  spare_cells          621 cells in 47 clusters (47 full), 7292 um2, 1.08% of the standard cells: inv_2 47, buf_2 47, nand2_2 47, nor2_2 47, nand4_1 47, nor4_2 47, and2_2 47, or2_2 47, xor2_1 47, mux2_2 47, dfrbp_1 5, tielo 141, tiehi 5
   PASS  spare_ties           every input on one of 146 tie cells of at most 8 loads, every output open, 5 flops clocked from clk_core
   PASS  spare_places         none in a macro, a placement blockage or a channel
   PASS  spare_reach          greatest distance from a cell to a cluster 147.7 um (at most 150), to a full cluster 147.7 um (at most 150), over 23939 cells, farthest u_link_fifo.g_entry\[11\].word\[35\]$_DFF_P__960 at (193.4, 2175.4); 6196 cells in the channels or of no unit (repeaters, port, clock and hold buffers) left to the nearest cluster, the farthest 1269.1 um away
   PASS  spare_flops          5 spare flops on no chain, counted apart from the 6816 registers above

Every own check of the grade then passed on both routed levels in this
build folder (``make grade-checks``): outlines, both floorplan checks, hold
cells, the IR split, scan shift, the four-state reset check, latency, flat
timing and the four-state gate-level runs.

.. code-block:: text

   PASS  top_VDD              0.1392% (1.670 mV), share at most 1.0%
   PASS  sum_VDD              0.1748% over both levels, at most 3.0%
   SCAN PASS 20 chains of top, 2575 shift cycles
   GATESIM PASS every run on build/top_m8/final/dfe_top.v build/partition_m8/final/dfe_partition.v

The scan trace counts 37 flops without a scan input outside the chains,
all of them spare flops (5 of the top and 8 in each partition). Flat timing
across the hierarchy gave +0.529 ns of setup (lane 7 of partition 2, slow)
and +0.014 ns of hold (fast). Its parasitics item now counts the spare
gates' 1,800 open outputs apart, since they drive no net. A new fault cuts
one partition net's parasitics from the SPEF and still fails it
(``make fault-flat_m8_net_unannotated``).

5 Sign-off
==========

The whole sign-off of the adopted layout ran once, with ``--record``, after
the partition's run in the same build folder
(``signoff run signoff/dfe_top_m8.toml -j 6 --record``). The figures were
expected to move from run g15's, so that run wrote them to
``runs/signoff.csv`` and did not compare them. No run compared them
against g15's. The table above does that.

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed, 597 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfe_top_m8: 31 passed; not applicable: frozen, rebuilt, record

``levels`` read the partition's verdict of run g41. ``equiv`` proved 6,816
of 6,816 registers, and ``structure`` listed no finding, so the spares
pass as unloaded logic.

6 Not checked
=============

Whether the spares or the new synthesis cost the reset path its 0.3 ns was
not separated, and neither was the rise of 1.7 mW in power. The first
whole run of an earlier build (its top netlist on the older views) had
passed too, with +0.821 ns and +0.048 ns, but that layout was replaced.
The floorplan check reads the DEF, which does not hold dont_touch. A query
of the final database found it on all 616 spare gates and ties, with every
connection as made.
