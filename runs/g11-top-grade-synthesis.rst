.. ===========================================================================
.. g11-top-grade-synthesis.rst : grade top synthesized on the updated kit
.. ===========================================================================

=============================================
g11 Grade top synthesized on the updated kit
=============================================

1 Run
=====

The top was synthesized at ``MULTIPLIERS`` = 8 on the updated kit with its
own settings (``make top_m8-synth``, ``flow/top_m8/config.mk``, 8 threads),
three times as its inputs arrived:

- on the top's RTL of release 1.0.1, with trial views of the grade
  partition written from that level's placed database on the planned
  outline (ideal clock, placement wires);
- on the same RTL with the grade partition's routed views (1,470.72 x
  1,190.70 um, commit 248abfb);
- on the grade RTL, which packs the west stream into 28-bit beats and
  paces the dealer from the pair interval (commit 6e020c7), with the same
  views.

Cells are counted by ``scripts/unit_size.py`` on the flat netlist, without
the four partitions and with the buffers of synthesis, as in run m02.

2 Result
========

The counts are given below against the plan's 22,500 cells (run m02's
22,178 at 6 multipliers plus the packed stream).

==========================  ========  ===========  ============  ==========
Netlist                     Cells     Registers    Area (um2)    To plan
==========================  ========  ===========  ============  ==========
Released RTL, trial views   22,114    6,566        471,895       -1.7%
Released RTL, routed views  22,163    6,566        472,736       -1.5%
Grade RTL, routed views     23,674    6,816        500,716       +5.2%
==========================  ========  ===========  ============  ==========

The grade RTL adds 1,511 cells and 27,980 um2. They lie in the west
collector (+823 cells, 1,362 in all, 215 registers), which now holds the
packing stage and three stream credits, and in the east merger (+999
cells, 3,090 in all), which unpacks the stream into three west entries.
The scatter estimator lost 338 cells to synthesis's optimization across
its boundary, and no other unit moved by more than 25 cells. The plan
expected a few hundred cells for the packed stream, so the grade top lies
5.2% above its planned size, within the specification's ceiling of 45,000
cells. No netlist holds a banned cell.

.. code-block:: text

   ``u_east_merger``         3,090        812           82         25      63,840   13.1%
   ``u_west_collector``      1,362        215            4         22      25,117    5.8%
   Total                    23,674      6,816          183      1,192     500,716  100.0%

Synthesis's own estimate meets the period with 0.046 ns to spare, on a sum
of the scatter estimator (``stage2_first`` to ``holder_top[12]``).

3 Not run
=========

The equivalence of the grade netlist with the RTL was not checked.
