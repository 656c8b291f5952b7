.. ===========================================================================
.. o01-order-fifo.rst : east merger's order FIFO under link resets
.. ===========================================================================

===================================
o01 Order FIFO under link resets
===================================

1 Cause
=======

The east merger keeps the release order of every result in a FIFO of 64
three-bit codes (``order``, written from the dealer's sequence code). A code
leaves only from the head. A result code leaves when its result is pushed
into the output stage, which needs ``out_ready``, while a drain or
invalidate code leaves as soon as it reaches the head. Each link reset
raises ``core_flush`` for one cycle, and the dealer then writes one
invalidate code. With ``out_ready`` low, the output register and its skid
register fill, the oldest result waits at the head, and every later
invalidate code stays behind it.

Nothing in the specification bounds this. ``out_ready`` may change at any
edge, and no limit is given on how long it stays low (Tieke-DFE interface,
section 1).
``rst_link_n`` may be pulsed low alone at any later time for at least
8 cycles of each clock, and the results of released pairs must still be
output (specification, section 10.2, and the integration notes, section 7).
No rule limits the number of link resets while ``out_ready`` is low, or
their spacing.

2 Bound
=======

The credits bound the results waiting in the order FIFO, but not the
invalidate codes. Before the first link reset the FIFO can hold at most the
entries listed below. The two results in the output register and its skid
register have already left the FIFO.

=================================================  ====  ====
Entries with ``out_ready`` low                     At 6  At 8
=================================================  ====  ====
Results in the partitions, 8 result credits each     32    32
Pairs waiting at the partitions' buses                4     4
West results past partitions 0 and 2                  2     4
Drain or view code                                    1     1
B, any order of words                                39    41
B, legal stream                                      38    38
=================================================  ====  ====

The columns are the multiplier counts. A pair waits in the dealer's west
queue or the merger's east queue of its partition. The west results wait in
the merger's stream entries (2 at 6 multipliers, 3 at 8) and at 8 also in
the collector's stage register. The dealer stays in its drain or view mode
until that code leaves, so only one of them is ever waiting. A legal stream
interleaves the modules, so the dealer stops at partition 3's tenth pair,
which finds that partition full, and the pairs that partitions 0 and 2
could still take come after it. A good packet just after the last released
pair adds the drain code.

Every link reset then adds one code, so the FIFO is full after 64 - B
resets and is written while full at link reset 65 - B. That is the 27th
for a legal stream at either multiplier count, and for any order of words
the 26th at 6 multipliers and the 24th at 8. A core reset empties the FIFO,
but no rule asks for one, and a single waiting result is enough for an
overflow at the 64th link reset.

3 Run
=====

``make probe-order-fifo`` runs tb/order_fifo_probe_tb.sv on the RTL of
``dfe_top`` in the four-state simulator, at 6 and 8 multipliers. The bench
resets both pins together, holds ``out_ready`` low and sends a view marker
and the first 39 pairs of a view, a good one-word coefficient packet and
40 more pairs, offering each word only while ``in_ready`` is high. The
reordered stream also puts the pairs that partitions 0 and 2 can still
take before the packet. That order is not a legal stream, but the
design accepts any order of words, and only its figures are stated for
legal streams (specification, section 3.2). Once no pair has been released for 400 cycles, the
bench pulses ``rst_link_n`` low for 16 link cycles (19 core cycles) 32
times. After each reset it waits for ``in_ready``, restarts the stream
with a view marker and 8 pairs, and waits 64 core cycles. It then raises
``out_ready`` and counts the results until none has left for 2,000 cycles.
A case fails when the order FIFO is written while full, when the design's
assertion on that write fires, or when fewer results leave than pairs were
released. Each case takes about one second, and the four cases took 4 s.

The measured entries before the first reset agree with the bound:

.. code-block:: text

   FAIL  legal stream, 6 multipliers, 32 link resets
     stalled: 39 pairs released, output register 1, skid register 1, dealer mode 1
     stalled: order FIFO holds 38 (west 19, partition 2 0, partition 1 9, partition 3 9, drain 1, view 0, invalidate 0)
     PROBE FAIL: order FIFO written with 64 of 64 entries taken, code 6, in link reset 27 (core cycle 5233)
     32 link resets, 32 flushes, 32 invalidate codes written, 43 pairs released, 37 results output
   FAIL  reordered stream, 8 multipliers, 32 link resets
     stalled: 42 pairs released, output register 1, skid register 1, dealer mode 1
     stalled: order FIFO holds 41 (west 11, partition 2 11, partition 1 9, partition 3 9, drain 1, view 0, invalidate 0)
     PROBE FAIL: order FIFO written with 64 of 64 entries taken, code 6, in link reset 24 (core cycle 4923)
     32 link resets, 32 flushes, 32 invalidate codes written, 46 pairs released, 37 results output

The same target was run with 16, 23 and 26 link resets. The table gives
the greatest occupancy (the pointer difference, which reads 65 after a
write into the full FIFO) and the link reset that first wrote into the
full FIFO.

=====================  ====  ====  ====  ==============  ==============
Stream, multipliers    B     16    23    26              32
=====================  ====  ====  ====  ==============  ==============
legal, 6               38    54    61    64              65, reset 27
reordered, 6           39    55    62    65, reset 26    65, reset 26
legal, 8               38    54    61    64              65, reset 27
reordered, 8           41    57    64    65, reset 24    65, reset 24
=====================  ====  ====  ====  ==============  ==============

Every case without an overflow output all its released pairs once
``out_ready`` rose (43 of 43 for the legal stream). In every case with one,
the design's assertion fired once for each write into the full FIFO, and
as many results never left: 37 of 43 pairs in the legal stream at 32
resets, 37 of 46 in the reordered stream at 8. By the RTL, the write lands
on the head entry and replaces its result code with an invalidate code,
which then leaves at once, so one result fewer is merged for each such
write. This breaks the rule of the specification, section 10.2, that pairs
already released finish and are output.

4 Fault run
===========

``make fault-order_fifo_depth`` runs the probe with 16 link resets, which
pass at the design's 64 entries, and with the bench's limit lowered to 48.
Every case must then fail by the bench's own count, with the design's
assertion quiet. Every case failed at link reset 49 - B:

.. code-block:: text

   PROBE FAIL: order FIFO written with 48 of 48 entries taken, code 6, in link reset 11 (core cycle 3632)
   PROBE FAIL: order FIFO written with 48 of 48 entries taken, code 6, in link reset 11 (core cycle 3614)
   PROBE FAIL: order FIFO written with 48 of 48 entries taken, code 6, in link reset 10 (core cycle 3538)
   PROBE FAIL: order FIFO written with 48 of 48 entries taken, code 6, in link reset 8 (core cycle 3321)

5 Outcome
=========

The order FIFO overflows under the specification's rules. The probe stays
in the Makefile as a listed miss and is not a step of CI. The RTL was not
changed. Removing the miss needs either a rule in the specification that
bounds the link resets while results wait for ``out_ready``, or an RTL
change that keeps invalidate codes from taking entries without bound, for
example by folding a new one into an invalidate code already at the tail.

Not covered: link resets during a core reset or in scan mode, resets closer
together than the end of the FIFO reset, and the order of the results that
leave after an overflow, which the bench does not compare with the model.
No table is loaded, so the result data are not checked.
