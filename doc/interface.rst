.. ===========================================================================
.. interface.rst : ports and transfers of dfe_top and dfe_partition
.. ===========================================================================

=====================================
Tieke-DFE interface
=====================================

1 Top-level ports
=================

``dfe_top`` has the ports below. The edge is the die edge of the pin.

=================  ====  =====  =========  ======  ============================================
Port               Dir   Width  Clock      Edge    Use
=================  ====  =====  =========  ======  ============================================
``clk_link``       in    1                 west    link clock, 96 MHz
``in_valid``       in    1      clk_link   west    input word offered
``in_ready``       out   1      clk_link   west    input word accepted
``in_data``        in    52     clk_link   west    input word (specification, section 3.1)
``out_valid``      out   1      clk_core   east    result offered
``out_ready``      in    1      clk_core   east    result taken
``out_data``       out   32     clk_core   east    first path length [31:16], second [15:0]
``clk_core``       in    1                 south   core clock, 118 MHz
``rst_core_n``     in    1      async      south   core-domain reset, active low
``rst_link_n``     in    1      async      south   link-domain reset, active low
``scan_en``        in    1                 south   scan shift enable
``scan_mode``      in    1                 south   scan test mode
``scan_in``        in    20                south   chains 0-3 top, 4m+4 to 4m+7 partition m
``scan_out``       out   20                south   as ``scan_in``
=================  ====  =====  =========  ======  ============================================

A transfer takes place at a rising edge of the port's clock at which both
valid and ready are high. ``in_valid`` and ``in_data`` must not change while
``in_valid`` is high and ``in_ready`` is low, and the same holds for
``out_valid`` and ``out_data``. ``out_ready`` may change at any edge. In the
RTL, ``scan_out`` is tied low and the chains are stitched during layout.

2 Partition ports
=================

``dfe_partition`` has all signal pins on its west edge in its own orientation.
Every input is captured, and every output launched, by a register next to its
pin.

=================  ====  =====  ==================================================
Port               Dir   Width  Use
=================  ====  =====  ==================================================
``clk_core``       in    1      core clock
``rst_core_n``     in    1      the top's synchronized core reset, active low
``bus_valid``      in    1      beat offered
``bus_ready``      out   1      beat accepted
``bus_kind``       in    3      beat kind (section 3)
``bus_data``       in    52     beat data (section 3)
``result_valid``   out   1      result offered
``result_ready``   in    1      result taken
``result_data``    out   67     result (section 4)
``scan_en``        in    1      scan shift enable
``scan_mode``      in    1      scan test mode
``scan_in``        in    4      scan chains
``scan_out``       out   4      scan chains
=================  ====  =====  ==================================================

``bus_ready`` is high in a cycle only if the partition accepts any beat that
is offered in that cycle, and it depends on partition registers alone.
A transfer on the result port happens at an edge where ``result_valid`` and
``result_ready`` are both high. ``result_ready`` is captured by a register next
to its pin, so the partition offers a result in at most every other cycle: a
result that is not taken is offered again two cycles later with the same
``result_data``, and ``result_valid`` may fall without a transfer.
``result_data`` changes only after a transfer or while no result is offered.

3 Partition bus beats
=====================

The bus carries the beat kinds below.

====  ==================  ======================================================
Kind  Beat                Data
====  ==================  ======================================================
0     pair                the input word of the pair
1     neighbour present   the input word of the right neighbour
2     neighbour absent    ignored
3     table write         [51:48] table, [43:32] address, [31:0] value
4     view marker         ignored
5     scatter estimate    [19] layer (0 top), [18:16] tile, [15:0] estimate
6-7   reserved            the beat is accepted and ignored
====  ==================  ======================================================

A pair beat is always followed by exactly one neighbour beat (kind 1 or 2)
before any beat of kinds 0 and 3 to 5. A reserved beat may come at any time,
also between a pair beat and its neighbour beat, and never stands in for the
neighbour beat. The partition accepts a new pair beat at most once a pair
interval, which is 40 divided by ``MULTIPLIERS`` and rounded up (7 cycles at
6 multipliers, 5 at 8), and holds ``bus_ready`` low to enforce it. Table
writes, markers and estimates arrive only while no pair is in flight.

For a table write, table 0 is the channel table with address
``2 * entry + half`` (half 0 top, half 1 bottom). The partition holds
half 0 and writes the whole entry when half 1 arrives. Table 1 is the
calibration table with address ``32 * i + j``, and table 2 the coefficient
registers with the addresses of the specification, section 7.3.

4 Partition result
==================

A result word has the fields below.

=========  ======  ==========================================================
Bits       Width   Field
=========  ======  ==========================================================
[66:64]    3       tile within the partition
[63:48]    16      top-layer intensity report ``it``
[47:32]    16      bottom-layer intensity report ``ib``
[31:16]    16      first path length ``P1``
[15:0]     16      second path length ``P2``
=========  ======  ==========================================================

Results leave the partition in the order of their pair beats. From the pair
beat to ``result_valid``, with ``result_ready`` high, a partition takes at most
32 cycles, which leaves the top 10 of the 42-cycle bound.

In the metal-only revision of the eight-multiplier grade
(``dfe_partition_m8_metal`` and ``dfe_top_m8_metal``), neither path-length
field of a result or of ``out_data`` is ever 0xFFFF, which the output framer
reads as no data. A length that the specification, section 5.8, gives as
65,535, from a sum of exactly 65,535 or from a larger sum that it clamps, is
given as 65,534, and each field follows the rule on its own (specification,
section 17.1). A negative sum still gives 0, and every other value, the word
layout and the transfer rules are those of the grade.

5 Grades
========

The ports and their transfer rules are the same at both values of
``MULTIPLIERS``, and only the rates change. The rates below hold within a view
for a legal stream at the link's full rate with ``out_ready`` high.

====================================  ======================  ======================
Rate                                  6 multipliers           8 multipliers
====================================  ======================  ======================
Pair beats into each partition        one in 7 cycles         one in 5 cycles
Results on ``out_data``               4 in 7 core cycles      4 in 5 core cycles
Results from each partition           one in 7 cycles         one in 5 cycles
====================================  ======================  ======================

At both grades the top raises ``result_ready`` of partition 0 or 2 for the
next result of the two in release order whenever the west collector's stage
register is free or empties in that cycle, and ``result_ready`` of partition
1 or 3 whenever that partition's entry in the east merger is free. The
latency bound of 42 cycles from the release holds at both grades, and the
rates above also hold after a good packet and after a stall of
``out_ready`` (specification, section 9.1).

6 Link resets while ``out_ready`` is low
========================================

``rst_link_n`` may be pulsed low alone any number of times and at any
spacing while ``out_ready`` is low, and the result of every released pair is
still output in order once ``out_ready`` rises. The east merger's release
order then holds at most 44 of its 64 entries at 6 multipliers and 45 at 8
(specification, section 18).
