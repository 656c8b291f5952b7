.. ===========================================================================
.. g13-top-grade-routed.rst : grade top with the packed west stream, routed
.. ===========================================================================

=================================================
g13 Grade top with the packed west stream, routed
=================================================

1 Cause
=======

The grade RTL (commit 6e020c7) was laid out on the die of run g12 with the
grade partition's routed views. The RTL's later edit of the east merger's
declarations (merged in a5f2593) gives the same netlist byte for byte. Placement met the period, but the global
route left 373 gcell edges over the adjusted capacity, against 8 for the
released RTL on the same die. Nearly all of them lay in the west strip
within 250 um of the channel's mouth (x 0 to 200 um, y 1,160 to 1,500 um),
and 627 of the 726 reported edges were vertical.

The nets reported on the edges above the channel were counted by the units
that they join. Nets inside the dealer and the collector make 60% of the
entries, the link stream's nets from its west pins to the link FIFO an
eighth, and the results from partitions 0 and 2 into the collector a
twentieth.

.. code-block:: text

   1078 buf+u_pair_dealer     1059 u_pair_dealer       1022 u_west_collector
    643 PORT+buf               411 buf+u_west_collector 272 u_link_fifo+u_pair_dealer

The collector is 2.3 times its released size (run g11), so the dealer and
the collector now fill the strip from 834 to 1,711 um, and the link FIFO
begins 340 um above the link pins, which stand level with the channel
(1,173 to 1,373 um). The link stream's 55 nets therefore ran north through
both units at their busiest.

2 Trials
========

Two changes were judged at global route, each on a rebuild from synthesis.

- The collector's region at 50% density in place of 30%, to give the
  dealer 109 um of the strip's width in place of 84 um. The block became
  200 um shorter, and the edges rose to 420. The change was dropped.
- The link pins centred on the link FIFO's region (``LINK_PINS = fifo`` in
  the grade's settings, commit 6c96625), since the FIFO is the stream's only
  reader. The released top keeps its pins level with the channel. The edges
  fell to 89, and the hot spot shrank to the rows next to the channel's
  mouth.

3 Figures
=========

Sign-off's figures come from ``make slack-top_m8`` (``signoff run
signoff/dfe_top_m8.toml --only slack,electrical -j 4``) on the routed layout
of commit 6c96625. Both versions were routed to the end.

================================================  ============  ============
Item                                              Pins at the   Pins at the
                                                  channel       FIFO
================================================  ============  ============
Placed timing, slow (ns)                          +0.979        +0.979
Setup after the tree, slow (ns)                   +0.719        +0.927
Gcell edges over the adjusted capacity, routed    373           89
Tightest gcells, share of routable capacity       not read      97%
Router violations, first pass and final           455, 0        482, 0
Setup, flow's final report (ns)                   not run       +1.36
Hold cells (own check)                            not run       206, 0.23%
Static drop estimate, VDD / VSS (%)               not run       0.21 / 0.18
Setup / hold slack, sign-off (ns)                 not run       +1.168 / +0.061
================================================  ============  ============

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 99 s
   PASS  slack        48 of 48 items passed, 99 s
   figures: period_ns=8.474 setup_slack_ns=1.1678 hold_slack_ns=0.061474

The worst setup path at sign-off runs from the east merger's crossing ready
to a clock gate of the dealer's west queue (+1.168 ns, slow corner). The
worst hold end is a shift path from ``scan_in[1]`` into the scatter
estimator (+0.061 ns, fast corner). The floorplan check passed every item
on the routed DEF, and ``make early-top_m8`` on the placed DEF passed lock,
exceptions, constrained and sdc.

Further groups of sign-off were run on the same layout, each with its own
``--out``. Size, structure, placement, crossings, antenna, equiv,
parasitics, corners, grid, routing, macros, clocks, constrained, exceptions
and sdc all passed. DRC and LVS passed too (515 s and 704 s at ``-j 4``),
with the partition as a black box. They read the partition's DRC and LVS
from its own decks run on the same GDS, which was copied into this build as
``build/signoff/dfe_partition_m8/report.json``, because the partition's
whole run did not exist yet. Power and IR then ran on the workload at 8
multipliers and passed, but that report carries no power of the partition,
so its four copies draw nothing in them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 515 s
   PASS  lvs          10 of 10 items passed, 704 s
   ir drop/VDD pass 0.071583 % (at most 1), 0.859 mV at rebuffer35233 (751.181, 1269.66)
   ir drop/VSS pass 0.0675 % (at most 1), 0.81 mV at clkbuf_4_1_0_clk_core (751.92, 1273.47)
   figures: power_mw=12.889

The 89 edges are each one track over the adjusted capacity, with free
tracks, 78 of them in the strip at 1,166 to 1,310 um and the rest along the
horizontal channel. They are the figure of record for the grade top's
global route, against 10 for the released top (run t15).

4 Released top
==============

The hook changes of runs g12 and g13 (``top_floorplan.tcl`` and
``top_pins.tcl``) act only where the keep-out lane is narrow or
``LINK_PINS`` is set. The released top was placed twice from the same
netlist and the same trial views of the released partition (written from
its placed database), once with the two scripts of commit 6a9c142 and once
with those of commit 6c96625. The DEF files of the floorplan, the pin
placement and the placement were identical byte for byte, as were the
databases (``3_place.odb`` sha1 adf53717...).

5 Not run
=========

The whole sign-off was not run. The levels check is unjudged, and the
power and IR figures above leave out the partitions' current, so the top's
drop at the edge feed points is not yet measured with the load that the
partitions put on its straps. The partition is timed by its views, not
flat. The kit's extra rules and density were not checked. The scan shift
simulation and the gate-level runs of the grade netlists were not run.
