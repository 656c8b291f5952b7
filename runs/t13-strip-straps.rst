.. ===========================================================================
.. t13-strip-straps.rst : one TopMetal1 strap pair in the west strip
.. ===========================================================================

==============================================
t13 One TopMetal1 strap pair in the west strip
==============================================

1 Cause
=======

The west strip is 196.8 um wide and 1,806 um of it holds the link FIFO,
decoder, dealer and west collector at 50% density. Every unit of it talks
to the input pins, the pin edges of partitions 0 and 2 (751 to 1,711 um)
or the horizontal channel (1,211 to 1,251 um), so up to 487 nets cross a
horizontal cut of the strip near the channel. The top's grid laid three
pairs of 6 um TopMetal1 straps over the strip at the 60 um pitch, and each
strap's via stack down to the Metal1 rails stands at every row. Metal2 to
Metal5 are closed under the straps over the whole height of the strip,
which takes 36 um, or 18%, of the strip's vertical tracks. The overfull
gcells wholly under a pair kept 3 or 4 vertical tracks, against 18 in most
of the others.

2 Change
========

The regular straps now start east of the strip, and the strip gets a
single pair near the core's west edge. Fewer pairs over the whole die were
tried first: at a pitch of 120, 180 and 200 um the overflow fell to 1,346,
694 and 617 tracks, but the east column and the channels lost straps too.

3 Figures
=========

The slacks are read as in t12. Because small changes move the placement,
the same settings were also placed with two other placement seeds, and
their range is given.

============================================  ============  ============  ===============
Item                                          t11           t13           t13, 3 seeds
============================================  ============  ============  ===============
Overflow, first global route (tracks/edges)   3,165/2,267   988/961       694 to 1,194
Overflow, after the repairs (tracks/edges)    3,369/2,444   453/422       356 to 734
Setup slack, slow (ns)                        +1.332        +1.337        +0.709 to +1.337
Hold slack, fast (ns)                         +0.038        +0.063        +0.057 to +0.073
Standard-cell area (um2)                      610,484       612,099       604,607 to 616,154
============================================  ============  ============  ===============

The settings of t11 gave 3,165 to 4,181 tracks and +0.843 to +1.332 ns of
setup over the same three seeds, so the spread of setup slack comes from
placement, not from the grid. Its worst path lies inside the scatter
estimator.

With the TopMetal1 reserve of t14 on the same placement, the overflow fell
to 98 tracks on 82 edges, and the layout routed with no violation (final
setup +1.477 ns, hold +0.044 ns). The flow's static drop estimate then read
1.67% on VDD and 1.79% on VSS, against 0.19% and 0.16% for t11 and the top's
share of 1.0%, because each row's rails are fed from their west end and the
worst cells sit 165 um from the pair. The single edge pair was therefore
rejected. Sign-off was not run on t13.
