.. ===========================================================================
.. t15-strip-regions.rst : narrow alternating straps, stacked strip regions
.. ===========================================================================

===================================================
t15 Narrow alternating straps, stacked strip regions
===================================================

1 Cause
=======

The top was rebuilt on the partition of run u06 with the settings of t11.
Its global route then read 2,312 gcell edges of congestion (Metal2 1,443,
TopMetal1 512, Metal4 351), and 1,603 edges stayed over the adjusted
capacity after the repairs. The tightest gcells lay in the west strip
beside the channel's mouth (144 to 173 um, 1,022 to 1,051 um), at 112% of
what detailed routing can fill. Runs t12 to t14 had found three causes
there: the via stacks of the 6 um TopMetal1 strap pairs close Metal2 to
Metal5 under each pair over the strip's whole height; the TopMetal1 reserve
of 0.15 rounds to a whole track of three in a 7.2 um gcell; and the strip's
four units share one region, so the dealer and the collector, which drive
the channel and the partitions' pin edges, are spread over the strip's
whole height with the link FIFO and decoder between them and their pins.

2 Change
========

- TopMetal1 straps of 2 um, VDD and VSS in turn every 30 um, in place of
  6 um pairs every 60 um. Each net keeps a strap every 60 um, a stack lands
  on every other rail only, and no gcell loses the tracks of a pair. The
  strip and the east column have their straps centred, clear of the lanes
  beside the pin edges; the channels keep the phase that puts one strap of
  each net in the vertical channel.
- The global route counts every TopMetal1 track (adjustment 0, in the hook
  before global routing, which then places the partition-edge diodes as
  before); the placer keeps the floorplan's reserves.
- The strip's units get a region each, stacked along the data flow: the
  dealer centred on the channel, the collector beside it along the pin
  edge at 30% density, the link FIFO above and the decoder below. A cell
  between a port and a partition pin joins the region nearest to that pin.
- The horizontal channel keeps only its middle three rows, and none within
  300 um of its ends; the rows between partition 1 and the keep-out are
  cut with it.
- The hold margin of the top flow is 0.1 ns, against 0.05, for the 10 fs
  miss of t14.

3 Figures
=========

Both layouts were built from the same partition views (u06 settings,
commit c2ebd56) with four threads. The flow's figures come from its
global-route log (the setup slack at global route is the first row of its
setup repair, before the margin) and final report; the sign-off figures come from
``signoff run signoff/dfe_top.toml --only slack,electrical`` on t15's
routed layout (19 of 19 electrical and 48 of 48 slack items passed).

===============================================  ==============  ==============
Item                                             t11 settings    t15
===============================================  ==============  ==============
Overflow, first routes (tracks/edges)            30,513/10,317   30,913/9,862
Congestion after global route (edges)            2,312           10
Edges over the adjusted capacity, after repairs  1,603           10
Tightest gcells, share of routable capacity      112%            89%
Setup slack at global route, slow (ns)           +0.952          +0.597
Router violations, first pass and final          529, 0          420, 0
Setup slack, flow's final report (ns)            +1.31           +1.37
Hold violations, flow's final report             0               0
Static drop estimate, VDD / VSS (%)              0.40 / 0.31     0.17 / 0.14
Standard-cell area, final (um2)                  611,259         609,303
Setup / hold slack, sign-off (ns)                not run         +1.211 / +0.067
===============================================  ==============  ==============

The areas are the flow's design area less the four partitions, fill
included as the flow counts it.

The ten edges that remain are each one track over the adjusted capacity,
and all have free tracks (GRT-9010): four in the east column beside the
east merger (3,039 to 3,089 um, 1,109 to 1,210 um), two at the west edge
beside the ``in_data`` pins (7 to 22 um, 1,325 to 1,332 um), and the rest
in the strip next to the dealer. They are the figure of record for the
top's global route.
