.. ===========================================================================
.. specification.rst : Tieke-DFE design specification
.. ===========================================================================

=====================================
Tieke-DFE design specification
=====================================

1 Design
========

Tieke-DFE is the dual-layer decomposition front end of one spectral CT
acquisition processor. It receives pixel pairs (one top-layer and one
bottom-layer sample of the same detector channel) for four detector modules of
512 channels, corrects them, and converts the two layer attenuations into two
basis path lengths by bicubic interpolation in a calibration table. The block
is built in IHP SG13G2 as a top level, ``dfe_top``, and four copies of one
hardened partition, ``dfe_partition``. Partition m (instance ``u_partition``\ m)
serves detector module m.

A module has 8 rows of 64 columns. The four modules lie side by side along the
columns, so one processor covers 8 rows by 256 columns. A scatter tile is
2 rows by 32 columns, which gives a grid of 8 tile columns by 4 tile rows
(32 tiles, 8 in each module).

The figures that set the design are given in the following table.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Core clock                             118 MHz (8.474 ns)
Link clock                             96 MHz (10.416 ns), asynchronous
Pair interval of a partition           7 core cycles at ``MULTIPLIERS`` = 6
Block throughput                       4 pairs an interval, 67.4 M pairs/s
Needed rate                            2,048 channels at 30 kHz, 61.4 M pairs/s
View length at 30 kHz                  3,933 core cycles
Scatter update window                  at most 300 core cycles
Latency bound                          42 core cycles (section 9)
Planned size                           32,313 cells a partition, 19,800 top
=====================================  =========================================

2 Data flow
===========

Words arrive from the detector-link receiver on the link clock and enter a
16-word asynchronous FIFO. On the core side the stream decoder separates pairs
from control words. The pair dealer sends each pair, together with the samples
of its right-hand neighbour, to the partition of its module. Each partition
corrects the pair, takes the logarithms, looks up the calibration table and
returns one result. Two mergers put the results back into input order, and the
output stage sends the path lengths to the framer. The intensity that each
result reports is summed per scatter tile, and at each view marker the scatter
estimator turns the sums into the estimates that the partitions subtract
during the next view.

3 Streams
=========

3.1 Input word
--------------

The input stream carries one 52-bit word per transfer (``in_valid`` and
``in_ready`` both high at a rising edge of ``clk_link``). Its fields are listed
below.

=========  ======  ==============================================================
Bits       Width   Field
=========  ======  ==============================================================
[51:32]    20      top-layer sample, unsigned
[31:12]    20      bottom-layer sample, unsigned
[11]       1       control flag (0 pair, 1 control word)
[10:9]     2       module (pair)
[8:6]      3       row (pair)
[5:0]      6       column (pair)
=========  ======  ==============================================================

A word with the control flag set is a control word. Its type is coded in
bits [10:8], and bits [51:12] carry its 40-bit payload. Bits [7:0] of a
control word are ignored.

=====  ==================  =====================================================
Code   Type                Payload
=====  ==================  =====================================================
0      view marker         ignored
1      packet header       section 6.1
2      packet payload      [31:0] data, [39:32] ignored
3      packet CRC          [15:0] CRC, [39:16] ignored
4-7    reserved            a reserved word is dropped, and ends an open packet
=====  ==================  =====================================================

3.2 Legal stream
----------------

A legal stream starts each view with a view marker and then carries the
view's 2,048 pairs. Modules are interleaved pair by pair (0, 1, 2, 3), and
each module's pairs come in row-major order, so the right-hand neighbour of a
pair is the fourth word after it. Configuration packets may stand anywhere
between pairs. The design accepts any other order of words and processes it
by the rules below, but the latency, throughput and estimate figures are stated
for legal streams.

3.3 Output word
---------------

The output stream carries one 32-bit word per result on ``clk_core``.
Bits [31:16] hold the first basis path length and bits [15:0] the second, both
unsigned. Results leave in exactly the order in which their pairs arrived. A
pair whose result is lost because of a reset is never output (section 10).

4 Pair dealing and the neighbour window
=======================================

The dealer looks at the oldest word in the FIFO (W0) and, where it exists,
the word four places behind it (W4).

* A pair in column 63 is released at once, with its neighbour absent.
* Any other pair waits until W4 is present, then is released. Its neighbour is
  present when W4 is a pair of the same module and row whose column is one
  higher; otherwise it is absent.
* A released pair is removed from the FIFO. W4 stays in the FIFO.
* A pair is also held while its partition is not ready, and while a packet
  write or a view update (sections 6 and 8) is in progress.

The dealer sends a released pair to partition m = tag[10:9] as two bus beats:
the pair beat and then the neighbour beat, which carries W4 when the neighbour
is present. The read of W0 from the FIFO is the pair's *release*, from which
its latency is counted. No pair is ever held inside a partition, so a pair's
latency after its release does not depend on the input rate.

The partition keeps its previous pair as the left-hand neighbour. It is used
when that pair had the same row and a column one lower, and no table write,
view marker or reset has reached the partition since. Otherwise the left
neighbour is absent.

5 Partition arithmetic
======================

All values are integers. ``>>`` is an arithmetic shift right (rounding toward
minus infinity) and ``clamp(v, lo, hi)`` limits v to the closed range. Sample
values are 20-bit unsigned, so ``SMAX`` = 1,048,575.

5.1 Channel index and tile
--------------------------

The channel index within the module is ``ch = 64 * row + column`` (0 to 511).
The tile index within the partition is ``tile = 2 * (row >> 1) + (column >> 5)``
(0 to 7). In the processor's tile grid, that tile lies in tile row
``row >> 1`` and tile column ``2 * m + (column >> 5)``.

5.2 Offset and gain
-------------------

Each channel has an offset ``off`` (16-bit unsigned, in sample units) and a
gain ``g`` (16-bit unsigned, Q2.14) for each layer, read from the channel
table (section 7.1). For a sample x of that layer:

``c = clamp(((x - off) * g + 8192) >> 14, 0, SMAX)``

The pair and its present right neighbour are corrected alike, each with the
table entry of its own channel. The right neighbour's channel is ``ch + 1``.
The kept left neighbour carries the corrected values of its own pass.

5.3 Crosstalk
-------------

Each layer has three signed 16-bit coefficients in Q2.14: ``kl``, ``kc`` and
``kr`` (section 7.3). With ``cl``, ``c`` and ``cr`` the corrected samples of
the left neighbour, the pair and the right neighbour:

``y = clamp((kl * cl + kc * c + kr * cr + 8192) >> 14, 0, SMAX)``

An absent neighbour is replaced by the pair's own corrected sample ``c``
(edge rule).

5.4 Cross-layer leakage
-----------------------

Two unsigned 16-bit coefficients in Q0.16, ``lt`` (bottom into top) and
``lb`` (top into bottom), remove the leakage between the layers. Both are
computed from the crosstalk outputs ``yt`` and ``yb``:

| ``zt = clamp(yt - ((lt * yb + 32768) >> 16), 0, SMAX)``
| ``zb = clamp(yb - ((lb * yt + 32768) >> 16), 0, SMAX)``

5.5 Intensity report and scatter subtraction
--------------------------------------------

The pair reports the intensities ``it = zt >> 4`` and ``ib = zb >> 4``
(16 bits each) for the scatter sums. The partition holds an estimate ``E`` for
each of its 8 tiles and both layers (16-bit unsigned, in units of 16 sample
values), written at each view marker (section 8). Scatter is then subtracted:

``st = max(zt - 16 * Et[tile], 1)`` and ``sb = max(zb - 16 * Eb[tile], 1)``

5.6 Log attenuation
-------------------

Each layer's attenuation is ``a = 20 - log2(s)`` in unsigned Q5.12, computed
exactly as follows for 1 <= s <= SMAX.

1. ``n`` is the position of the leading one of s (0 to 19).
2. ``f = (s << (19 - n)) & 0x7FFFF`` is the 19-bit fraction below it.
3. ``k = f >> 14`` (0 to 31) and ``r = (f >> 6) & 0xFF``.
4. ``T[i] = floor(4096 * log2(1 + i / 32) + 0.5)`` for i = 0 to 32
   (T[0] = 0, T[32] = 4096).
5. ``L = 4096 * n + T[k] + (((T[k + 1] - T[k]) * r) >> 8)``.
6. ``a = 81920 - L`` (17 bits, 1 to 81,920).

The top layer gives ``at`` and the bottom layer ``ab``.

5.7 Grid position and weights
-----------------------------

The calibration table has 64 nodes along its first axis (index i, driven by
the top layer) and 32 along its second (index j, driven by the bottom layer).
The positions are Q.12 fixed point in node units, with unsigned 16-bit scales
in Q4.12 (``sx``, ``sy``) and signed 20-bit offsets in Q8.12 (``ox``, ``oy``):

| ``px = clamp(((at * sx) >> 12) + ox, 0, 63 * 4096 - 1)``
| ``py = clamp(((ab * sy) >> 12) + oy, 0, 31 * 4096 - 1)``

The lower node and the fraction of each axis are ``i0 = px >> 12``,
``tx = px & 4095``, ``j0 = py >> 12`` and ``ty = py & 4095``.

For a fraction t, the four cubic-convolution weights (Catmull-Rom, a = -1/2)
are computed in Q.12 as:

| ``t2 = (t * t) >> 12`` and ``t3 = (t2 * t) >> 12``
| ``wa = (-t3 + 2 * t2 - t) >> 1``
| ``wb = (3 * t3 - 5 * t2 + 8192) >> 1``
| ``wc = (-3 * t3 + 4 * t2 + t) >> 1``
| ``wd = (t3 - t2) >> 1``

They belong to the nodes ``i0 - 1``, ``i0``, ``i0 + 1`` and ``i0 + 2``. The
window of four nodes starts at ``i0 - 1``, clamped to 0 to 60 (0 to 28 on the
short axis), and a weight whose node falls outside the table is folded into
the edge node. The point therefore stays in its own interval, and the window
slot weights ``W[0..3]`` are:

=============================  ===========  =================================
Case                           Start        W[0], W[1], W[2], W[3]
=============================  ===========  =================================
i0 = 0                         0            wa + wb, wc, wd, 0
i0 = 62 (j0 = 30 on short)     60 (28)      0, wa, wb, wc + wd
otherwise                      i0 - 1       wa, wb, wc, wd
=============================  ===========  =================================

5.8 Interpolation
-----------------

Node (i, j) holds two 16-bit unsigned path lengths, ``N1`` in bits [31:16]
and ``N2`` in bits [15:0] of its word. With the window starts ``xs`` and
``ys`` and the slot weights ``Wx`` and ``Wy``, for each path length k:

| ``R_k[a] = (sum over b of Wy[b] * N_k(xs + a, ys + b) + 2048) >> 12`` for a = 0 to 3
| ``P_k = clamp((sum over a of Wx[a] * R_k[a] + 2048) >> 12, 0, 65535)``

This takes 32 products for the row sums and 8 for the column sums. The result
word is ``{P1, P2}``.

6 Configuration packets
=======================

6.1 Packet format
-----------------

A packet is a header, 1 to 16 payload words and a CRC word. The header's
payload fields are listed below.

=========  ======  ============================================================
Bits       Width   Field
=========  ======  ============================================================
[39:36]    4       partition mask (bit m selects partition m)
[35:32]    4       table (0 channel, 1 calibration, 2 coefficients, 3 kernel)
[31:16]    16      start address
[15:5]     11      ignored
[4:0]      5       payload count, 1 to 16
=========  ======  ============================================================

The CRC is CRC-16/CCITT (polynomial 0x1021, seed 0xFFFF, no reflection, no
final inversion) over the 40-bit payloads of the header and of every payload
word, in that order, each taken most significant bit first. The standard check
value for the ASCII string "123456789" is 0x29B1.

6.2 Acceptance
--------------

The decoder buffers the whole packet. It writes a packet only when the CRC
word arrives after exactly the header's count of payload words, the count is
1 to 16, the CRC matches, the table code is 0 to 3, and a channel-table packet
has an even count. Any other packet is discarded whole and writes nothing.

* A payload word beyond the count discards the packet.
* A header inside a packet discards the open packet and starts a new one.
* A pair, a view marker or a reserved word inside a packet discards the packet
  and is then processed itself.
* Payload and CRC words outside a packet are dropped.

6.3 Ordering against pairs
--------------------------

Before it writes a good packet, the dealer stops releasing pairs and waits
until no pair is in flight, meaning that every released pair has reached the
output register. It then writes the packet and resumes. Every pair released
after the packet therefore sees the new values, and no pair released before it
does. A pair just before a packet is released with its neighbour absent when a
packet word stands in its W4 position.

With ``out_ready`` high, the next release follows the read of a good packet's
CRC word by at most 76 core cycles at either multiplier count, if the next
pair is ready for release by then. The longest case is a packet of 15 or
16 words to partitions 1 and 3 whose header directly follows a pair with a
latency of 42 cycles, with the next pair for partition 3.

6.4 Tables
----------

Writes to tables 0 to 2 reach every partition whose mask bit is set. The
kernel (table 3) is held at the top, and the mask is ignored for it. Payload
word k of a packet writes address ``start + k`` of tables 1 to 3. Addresses
wrap within the table: modulo 512 for the channel table's entries, modulo
2,048 for the calibration table and modulo 16 for the coefficients and the
kernel, where an address with no register (12 to 15, or 10 to 15) is
ignored. A packet of tables 0 to 2 reaches every partition in its mask, and
clears their kept left neighbours, even where every address it writes is
ignored. The 16-bit registers take data [15:0], and ``ox`` and ``oy`` take
[19:0].

=====  ============  ===========  =================================================
Code   Table         Addresses    Data of each payload word
=====  ============  ===========  =================================================
0      channel       0-511        two words an entry (section 7.1)
1      calibration   0-2047       node ``32 * i + j``, ``{N1, N2}`` in [31:0]
2      coefficients  0-11         section 7.3
3      kernel        0-9          ``h[0..4]`` then ``v[0..4]``, [15:0]
=====  ============  ===========  =================================================

For the channel table the start address is an entry, and payload words 2k and
2k + 1 write entry ``start + k``: the first gives the top layer's
``{off, g}`` in [31:0] and the second the bottom layer's.

7 Tables and registers
======================

7.1 Channel table
-----------------

Each partition holds a 512x64 SRAM, one entry a channel. Entry bits [63:48]
and [47:32] are the top layer's offset and gain, bits [31:16] and [15:0] the
bottom layer's. The table is read twice for each pair, for its own channel and
for its right neighbour's.

7.2 Calibration table
---------------------

Each partition holds the 64 x 32 node table in four 512x32 banks. Node (i, j)
lies in bank ``2 * (i & 1) + (j & 1)`` at address ``16 * (i >> 1) + (j >> 1)``,
so each bank supplies four of the sixteen nodes of a window. In each of four
cycles every bank is read once, which delivers one 2x2 block of the window.

7.3 Coefficient registers
-------------------------

Each partition has twelve coefficient registers, which a core reset returns to
the values below.

=======  ==========  =========  ========  =======================================
Address  Name        Format     Reset     Use
=======  ==========  =========  ========  =======================================
0        ``kl_t``    s16 Q2.14  0         top crosstalk, left tap
1        ``kc_t``    s16 Q2.14  16384     top crosstalk, centre tap
2        ``kr_t``    s16 Q2.14  0         top crosstalk, right tap
3        ``kl_b``    s16 Q2.14  0         bottom crosstalk, left tap
4        ``kc_b``    s16 Q2.14  16384     bottom crosstalk, centre tap
5        ``kr_b``    s16 Q2.14  0         bottom crosstalk, right tap
6        ``lt``      u16 Q0.16  0         leakage of bottom into top
7        ``lb``      u16 Q0.16  0         leakage of top into bottom
8        ``sx``      u16 Q4.12  4096      first-axis scale
9        ``ox``      s20 Q8.12  0         first-axis offset, data [19:0]
10       ``sy``      u16 Q4.12  4096      second-axis scale
11       ``oy``      s20 Q8.12  0         second-axis offset, data [19:0]
=======  ==========  =========  ========  =======================================

7.4 Scatter kernel
------------------

The top holds the separable kernel ``h[0..4]`` (along tile columns) and
``v[0..4]`` (along tile rows), unsigned 16-bit Q0.16, centre taps ``h[2]``
and ``v[2]``. Packets write a shadow copy. The shadow copy becomes active at
the end of each view update (section 8), after the estimates of the ending
view have been written with the old taps, so that one view's estimates always
use one kernel. A core reset sets both copies to zero.

8 View markers and scatter estimates
====================================

The estimator keeps, for each of the 32 tiles and each layer, a 24-bit
saturating sum ``S`` of the intensity reports of the view's results, and a
valid flag, which each view marker sets and either reset clears. At a view marker the
dealer sends the marker to every partition and holds all later words. When no
pair is in flight the estimator computes, for each layer,

| ``H[r][c] = (sum for k = 0..4 of h[k] * S[r][c + k - 2]) >> 16``
| ``V[r][c] = (sum for k = 0..4 of v[k] * H[r + k - 2][c]) >> 16``
| ``E[r][c] = min(V[r][c] >> 6, 65535)``

with S and H taken as zero outside the grid of 4 tile rows by 8 tile columns.
When the flag is clear, every estimate is zero. The 64 estimates are written
to the partitions (tile columns 2m and 2m + 1 to partition m), the shadow
kernel becomes active, the sums are cleared, the flag is set, and the dealer
resumes. This update window, from the marker's read from the FIFO to the next
release, is at most 300 core cycles for a legal stream with ``out_ready``
high. Every pair of a view therefore uses the estimates of the view before it,
and the first view after a reset uses zero estimates.

9 Latency and throughput
========================

The latency of a pair is counted in core cycles from its release (the cycle in
which the dealer reads it from the FIFO) to the first cycle in which its
result is in the output register with ``out_valid`` high. With ``out_ready``
high and no earlier result waiting at the output, it is at most 42 cycles,
whatever the input rate. The framer relies on this bound to align view stamps.

At the ports, a pair's release follows the input transfer of its releasing
word (W4, or the pair itself in column 63) by at most 4 core cycles when the
FIFO is otherwise empty, so the latency measured from that input transfer is
at most 46 core cycles at a low input rate, counted as time, in core periods,
from the ``clk_link`` edge of the transfer to the ``clk_core`` edge after
which ``out_valid`` is high.

Each partition accepts one pair a pair interval (section 11), which is
7 core cycles at ``MULTIPLIERS`` = 6. With the link delivering a legal stream
at its full rate and ``out_ready`` high, the block sustains 4 pairs an
interval within a view that holds no good configuration packet
(67.4 M pairs/s at 118 MHz), which covers 2,048 channels at 30 kHz. Each good
packet holds releases for its drain and write (section 6.3). A view then takes
3,584 cycles of pairs plus at most 300 of update, 3,884 in all, within the
3,933 of a 30 kHz view. At ``MULTIPLIERS`` = 8 the interval is 5 cycles and
the block sustains 94.4 M pairs/s (section 16). The testbench's workload run
must reach this rate rounded down to whole M pairs/s, which is 67.0 at
7 cycles a pair and 94.0 at 5. The same rate holds over the rest of a view
after a good packet, whatever number of the view's pairs stands before it, and
after a stall of ``out_ready``, counted from the first release after the
packet's write or after ``out_ready`` rises.

9.1 Results waiting for the merger
----------------------------------

The east merger takes results in release order, at most one a cycle, and
after a stall of ``out_ready`` or a packet's drain results wait for it in any
phase against that order. While they wait it must carry more than 4 results a
pair interval, so that the wait drains instead of holding the releases to
the merger's rate for the rest of the view. Two of its inputs cannot offer a
result in every cycle. A partition offers its result in every other cycle
only (Tieke-DFE interface, section 2), and the west stream brings one result
of partition 0 or 2 every 3 cycles at 6 multipliers and 5 in 12 cycles at 8.
The merger therefore takes the next result of partition 1 and of partition 3
into an entry of its own as soon as it is offered, and the west collector
takes the next result of partition 0 or 2 into its stage register, so that
every result is at hand when its code reaches the head. A result that
arrives on its turn goes straight through, so the latency without
contention is unchanged. The rates with results waiting are listed below.

=====================================  ======================  ======================
Figure                                 6 multipliers           8 multipliers
=====================================  ======================  ======================
Limit with results waiting             west stream, one        west stream, 5 results
                                       result in 3 cycles      in 12 cycles
Cycles for 4 results, F                6                       4.8
Pair interval, T                       7                       5
=====================================  ======================  ======================

After ``out_ready`` rises, pairs released while the results that waited are
still leaving wait behind them, so the 42-cycle bound does not apply to them.
At most 44 released pairs have no result output at the rise (section 18.3,
and two results in the output stage). A pair released x cycles after the
rise has at most 45 + 4x / T results to leave before or with it, and they
leave at 4 every F cycles, so its latency is at most 45 F / 4 - x (1 - F / T)
cycles, or 42 where that is larger. That is 67.5 - x / 7 cycles at
6 multipliers and 54 - x / 25 at 8, and the 42-cycle bound holds again for
every pair released 180 cycles (6 multipliers) or 300 cycles (8) or more
after the rise.

10 Clocks, resets and modes
===========================

10.1 Clocks
-----------

``clk_core`` (118 MHz) clocks everything but the link side of the input FIFO.
``clk_link`` (96 MHz) clocks the input port and the FIFO's write side. The two
are asynchronous. In shift mode both run at 25 MHz. The function holds at any
frequencies up to the rated ones, in any ratio and phase, and the figures of
section 9 hold at the rated ones. Either clock may stop while both reset pins
are high.

10.2 Resets
-----------

Each domain has an active-low reset pin, ``rst_core_n`` and ``rst_link_n``.
Both are taken through synchronizers, so every register is reset and released
on an edge of its own clock. Both clocks must run while a reset pin is low,
and a pin must stay low for at least 8 cycles of each clock. At power-up both
pins must be low together, because only that state initializes the FIFO's
reset handshake.

========================  =====================================================
Event                     Result
========================  =====================================================
``rst_link_n`` alone      The FIFO is emptied and the link domain reset. The
                          core domain keeps running: pairs already released
                          finish and are output, and tables, registers,
                          estimates and the partitions' kept left neighbours
                          are kept. The decoder drops any partial packet, and
                          the running view's sums are marked invalid. The
                          source restarts the stream with a view marker.
                          Words before it are processed in the running view,
                          whose sums stay invalid.
``rst_core_n`` alone      The FIFO is emptied and the core domain reset,
                          partitions included. Results of pairs in flight are
                          lost. Coefficient and kernel registers and the
                          estimates return to their reset values. SRAM
                          contents are kept. A packet write that the reset
                          interrupts leaves its first entries written, each
                          entry whole, and the rest unchanged.
========================  =====================================================

The FIFO has a combined reset. A request from either pin is synchronized into
both domains. The link side first forces ``in_ready`` low and the core side
stops reading, each through a register. Only when each side knows that the
other has stopped are the pointers of both sides cleared, and each side leaves
the FIFO reset only after both pins are high again and the other side has
cleared. ``in_ready`` falls just after the second ``clk_link`` edge that
samples a pin low, so a word offered at that edge is still taken. A reset
drops the words that the FIFO still holds, which are the last ones taken and
can include any word taken up to that edge. ``in_ready`` is high again at
most 5 ``clk_core`` cycles plus 5 ``clk_link`` cycles after the later pin
rises, or 7 ``clk_link`` cycles where that is longer (94.5 ns at the rated
clocks). The first word offered while ``in_ready`` is high again is accepted
and processed.

The SRAM input registers have no asynchronous reset. The core reset clears
every SRAM enable at the first core edge after it asserts, so no SRAM input
changes between clock edges, and an access issued before the reset completes.
SRAM contents therefore survive a reset. ``out_valid`` and every partition's
``bus_ready`` are low while the core domain is in reset.

10.3 Modes
----------

=========  ===========  =============  ==========================================
Mode       ``scan_en``  ``scan_mode``  Use
=========  ===========  =============  ==========================================
func       0            0              normal operation
shift      1            1              scan shift at 25 MHz on both clocks
=========  ===========  =============  ==========================================

``scan_mode`` forces the synchronized resets inactive and lets the reset pins
control the registers directly, so that shifting never passes through a
synchronizer. After shift mode, both reset pins are held low together, as at
power-up, before normal operation. Clock gates take ``scan_en`` as their test
enable. Each partition has four scan chains (``scan_in[3:0]``,
``scan_out[3:0]``). The top has four, three in the core domain and one in the
link domain, and its ports ``scan_in[19:0]`` and ``scan_out[19:0]`` carry
chains 0 to 3 of the top and chains 4m + 4 to 4m + 7 of partition m.

11 Implementation parameters
============================

The parameter ``MULTIPLIERS`` sets the interpolator's array (6, 7 or
8 multipliers), and the pair interval is 40 divided by it, rounded up (7, 6 or
5 cycles). It is 6 in release 1.0.1, the value whose synthesized partition
came nearest the requirements' original estimate of 18,000 cells (run m01),
and 8 in the faster grade of section 16. The top follows the same count. Its
dealer releases a pair to each partition once a pair interval, and below
7 cycles a pair its west collector packs the results of partitions 0 and 2
into 28-bit beats. Other internal sizes are listed below.

===============================  ==============================================
Item                             Size
===============================  ==============================================
Link FIFO                        16 words of 52 bits, flip-flops, Gray pointers
Packet buffer                    header and 16 payload words
Partition input capture          one pair (two beats)
Partition result queue           eight results, with credit so that no result
                                 is dropped and no pipeline stage stalls
===============================  ==============================================

The RTL of both levels was frozen at commit f5b2b0b, with ``MULTIPLIERS`` =
6, a partition latency of 30 core cycles and the outline of section 12.1,
on which the layouts of both levels are built. A later RTL change needs a
reason from a report, a review finding or a failing test, and each one is
listed with its reason in the run records' RTL change list.

11.1 Size
---------

The requirements' original estimate was 18,000 cells a partition and 10,000
at the top. The synthesized RTL has 32,313 cells a partition and 19,800 at
the top, counted without the SRAMs and the partitions, and these figures are
the planned size. Nothing is padded or cut to come nearer the estimate.
The top of the current RTL, with the invalidate fold (section 18) and the
merger's entries and stage register (section 9.1), synthesizes to 20,196
cells at 6 multipliers and 24,198 at 8 (release run r09), against 19,765
and 23,956 without the entries and the stage register (run r08).

The cells, registers, clock gates, XOR and XNOR cells and area of each unit
are given below, with areas from the slow-corner Liberty. Cells that
synthesis merged across units carry no unit path and are counted under the
level's own name. The tables were printed by ``scripts/unit_size.py`` from
the netlists of ``make partition-synth`` and ``make top-synth`` on the RTL of
commit 461769b, the top's with the partition's slow-corner view named as a
block. The partition's units are listed first.

=======================================  ======  =========  ===========  =========  ==========  ======
Unit                                      Cells  Registers  Clock gates  XOR, XNOR  Area (um2)   Share
=======================================  ======  =========  ===========  =========  ==========  ======
``u_bicubic_interpolator``               11,574        804           25      1,358     143,148   35.8%
``u_crosstalk_filter``                    6,365        525            6        817      80,726   19.7%
``u_grid_locator``                        4,459        332            8        608      55,830   13.8%
``u_gain_correction``                     3,878        227            2        671      46,401   12.0%
``u_scatter_subtraction``                 1,275        340           18        133      26,125    3.9%
``u_result_output``                       1,252        618           20          5      36,938    3.9%
``u_log_bottom``                            802         51            2         68       9,554    2.5%
``u_log_top``                               802         52            2         67       9,648    2.5%
``u_calibration_table``                     777        593           18         11      30,995    2.4%
``u_partition_input``                       541        403           17         17      21,392    1.7%
``dfe_partition``                           326          0            0          5       2,609    1.0%
``u_channel_table``                         228        141            3          4       7,757    0.7%
``u_leakage_correction``                     34         33            1          0       1,647    0.1%
Total                                    32,313      4,119          122      3,764     472,769  100.0%
4 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``                                                318,880
1 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``                                                150,102
=======================================  ======  =========  ===========  =========  ==========  ======

The top's units follow, with the four partitions as hardened blocks.

=======================  ======  =========  ===========  =========  ==========  ======
Unit                      Cells  Registers  Clock gates  XOR, XNOR  Area (um2)   Share
=======================  ======  =========  ===========  =========  ==========  ======
``u_scatter_estimator``  11,736      3,760           64        699     259,965   59.3%
``u_link_fifo``           2,680        997           20         36      64,836   13.5%
``u_east_merger``         2,152        659           76         15      47,139   10.9%
``u_pair_dealer``         1,432        373            7         35      27,832    7.2%
``u_stream_decoder``        926        564            4        227      32,145    4.7%
``u_west_collector``        594        118            3         15      10,210    3.0%
``u_output_stage``          148         66            2          0       3,953    0.7%
``u_reset_control``          68         29            0          4       1,825    0.3%
``dfe_top``                  64          0            0          0         464    0.3%
Total                    19,800      6,566          176      1,031     448,370  100.0%
4 x ``dfe_partition``
=======================  ======  =========  ===========  =========  ==========  ======

The estimate went wrong mainly on the partition's arithmetic. It took the
interpolator's multiplier count as the variable that moves size most, but the
partition holds 16 multipliers and only 6 of them are in the interpolator.
Gain correction (20 by 16 bits) and crosstalk (20 by 17 bits) have two each,
each logarithm unit has one (8 by 8 bits), and the grid locator has four (two
scale products and the square and cube of the fraction). The interpolator,
crosstalk filter, grid locator and gain correction hold 26,276 cells, 81% of
the partition. Going from 6 to 8 interpolator multipliers adds only 1,661
cells (run m01), so no setting of ``MULTIPLIERS`` could bring the partition
near 18,000 cells.

The kit has no full-adder, half-adder or majority cell. Every adder bit of
the multipliers and sums is therefore built from two XOR or XNOR cells and
further gates for its carry, where a full-adder cell would serve alone. The
partition's 3,764 XOR and XNOR cells, 3,560 ``sg13g2_a22oi_1`` and 3,097
``sg13g2_o21ai_1`` come mostly from this arithmetic.

Registers are the second cause. The partition holds 4,119, which take 43% of
its logic area, because every stage registers its operands and results and
the carry-save products of gain correction and crosstalk register both their
sum and carry rows. The largest groups are the gather capture (512 bits), the
result queue (603 bits with its output register and sideband), the
interpolator's sums, products and operands (672 bits), the scatter estimates
(256 bits) and the coefficients (200 bits).

At the top, registers take 72% of the logic area, and most of them are
storage held in flip-flops, which the units below read through wide
multiplexers:

* the scatter estimator's 64 tile sums of 24 bits (1,536 bits), kept row
  values (1,134 bits) and kernel copies (320 bits);
* the link FIFO's 16 words of 52 bits (832 bits);
* the stream decoder's packet buffer (512 bits).

These three units hold 15,342 cells, 77% of the top.

Three smaller causes were measured. Synthesis keeps every register as
written, so that the RTL and equivalence checks can pair registers by name,
and a synthesis of the same RTL without that policy had 636 fewer cells in
the partition and 191 fewer at the top. The instantiated clock gates are 122
cells in the partition and 176 at the top. Scan adds no cell at synthesis,
because the scan flip-flops are swapped in during layout, but each swap adds
14.5 um2 (``sg13g2_sdfrbpq_1`` against ``sg13g2_dfrbpq_1``), about
59,800 um2 in the partition and 95,300 um2 at the top.

12 Floorplan
============

12.1 Partition
--------------

The partition's outline follows from its area and from the die's 1.6:1
shape. Its synthesized standard-cell area at ``MULTIPLIERS`` = 6 is about
463,000 um2, and placement with scan, port buffers and repair brings it to
about 543,000 um2. The die width is W = 200 + 2 P + 40 + 0.2 W for a west strip
of 200 um, two partitions of width P, one 40 um channel and an east column of
0.2 W, so W = 300 + 2.5 P. With the die 1.6 times as wide as it is high, and
the core less the five macro footprints (468,981 um2) sized for 52%
utilization after the clock tree and hold repair, the partition is
1,400.16 um wide and 1,149.12 um high (2,917 sites by 304 rows).

The partition's placement is given below in its own orientation (R0). Every
SRAM has its pins on one long edge, and the pin edges face the logic that
reads them.

=====================  ====================================  ===========  ==========
Object                 Place                                 Orientation  Pins face
=====================  ====================================  ===========  ==========
Channel table          south edge, against the east side     MX           north
Banks 2 and 3          middle row, against the east side     MX           north
Banks 0 and 1          north edge, against the east side     R0           south
Front end              between the channel table and banks
                       2 and 3
Interpolator           between the two bank rows
West column            x below 523 um: port registers,
                       crosstalk, leakage, scatter,
                       logarithms and grid locator
Signal pins            west edge, southern 40%
=====================  ====================================  ===========  ==========

12.2 Top
--------

The four partitions form a 2x2 cluster with 40 um channels. Each is turned so
that its pin edge faces outwards and towards the horizontal channel.

=================  ============  ===========  ===========================
Instance           Place         Orientation  Pin edge
=================  ============  ===========  ===========================
``u_partition0``   north-west    R0           west, south part
``u_partition1``   north-east    MY           east, south part
``u_partition2``   south-west    MX           west, north part
``u_partition3``   south-east    R180         east, north part
=================  ============  ===========  ===========================

The west strip holds the link FIFO, decoder, dealer and west collector beside
the input pins, each in a region of its own, stacked along the data flow:
the dealer, which feeds both partitions' buses and the crossing, is centred
on the horizontal channel, with the collector in a column beside it along
the partitions' pin edges (kept at 30% density, since the results of both
partitions pass through it), the link FIFO above them and the decoder below
(run t15). The east column, 20% of the die width, holds the east merger,
scatter estimator and output stage below the keep-out, which is the column's
top 25% of the die height. The keep-out carries placement and signal-routing
blockages on every layer, and only supply straps cross it. A strip of 60 um
along the south edge takes the reset, scan and core clock entries. The die
height is therefore 2 x 1,149.12 + 40 + 60 um plus the core margins, and its
width is 1.6 times that, the excess over 300 + 2.5 P going to the east column.

The horizontal channel is the only west-east route between the partition
rows. It keeps only its middle three cell rows, for the crossing's
repeaters, and none within 300 um of its ends, where the crossing meets the
units. Its Metal3 and Metal5 tracks lie 0.48 um apart, which gives 166 tracks
in 40 um, and two thirds of them (110) are budgeted for signals. The crossing
traffic is listed below.

==============================================  =======
Traffic                                         Signals
==============================================  =======
Crossing bus of partitions 1 and 3              59
West collector stream, three beats a result     25
Sequence codes for the east merger              3
Estimate path to the dealer                     16
Total                                           103
==============================================  =======

13 Power
========

Partitions carry power on Metal5 and TopMetal1. Their grid has Metal1 rails,
Metal5 straps over the SRAMs only (crossing the SRAMs' Metal4 supply pins),
and vertical TopMetal1 straps of 2.2 um at a 75.6 um pitch, which are the
partition's supply pins. The rails take their vias straight from TopMetal1,
so Metal5 over the logic is left to signals (run u04). The top has Metal1 rails in its own
regions, TopMetal1 straps outside the partitions and TopMetal2 straps over the
whole die, which join the partitions' TopMetal1 pins and are the block's
supply pins. The top's TopMetal1 straps are 2 um wide, VDD and VSS in turn
every 30 um, so that each net has a strap every 60 um and the via stacks of
no gcell close the tracks of a whole pair; the strip and the east column
have theirs centred, and the global route counts every TopMetal1 track,
since the layer carries no cell pins (run t15). The 3% static drop per rail is shared as 2.0% inside a partition
and 1.0% in the top grid, because the two drops add.

14 Clock tree and scan
======================

``clk_core`` enters at the south edge. The top's tree balances the four
partition clock pins, with the insertion delay that each partition's timing
view gives, against the top's own registers. Inside the partition the SRAM
clock pins hang on the register tree, so that the SRAM read path and input
hold are set by the same tree as the registers. ``clk_link`` feeds only the
west strip. Leaf clusters have at most 8 sinks, the kit's fanout limit.

Scan uses the kit's scan flip-flops, swapped in after the floorplan and
stitched by placement after global placement. No chain ends on the first stage
of a synchronizer, and ``scan_en`` is buffered as a tree.

Every flip-flop lies on exactly one chain. Chain k runs from ``scan_in[k]``
to ``scan_out[k]`` of its level, and at the top the partitions' chains pass
through unchanged. The chain lengths follow from placement and are read from
the routed netlist. A bit set up on ``scan_in[k]`` before a rising edge
leaves on ``scan_out[k]`` after as many rising edges as chain k holds flops.
Both reset pins must be held high while shifting, because ``scan_mode`` lets
them reset the registers directly.

15 Timing budgets and margins
=============================

15.1 Port budgets
-----------------

Every partition input is captured, and every output launched, by a register
next to its pin. The top reaches every partition pin from a register in its
west strip or east column, through at most about 1 mm of buffered wire (clock
to output 0.5 ns, wire and repeaters 1.0 ns, 5% derate), so it needs about
1.6 ns of the 4.2 ns given to it. Each side of a partition port is budgeted
4.2 ns, which leaves the partition 8.474 - 4.2 - 0.25 = 4.02 ns for its port
buffer and the wire to its port register. In shift mode the scan ports are
budgeted 14 ns of the 40 ns period on each side.

15.2 Kit update reserve
-----------------------

The late kit update bans the delay cells and the single-drive AND-OR-invert
and OR-AND-invert cells, and raises Metal1 to Metal5 capacitance by 12%. The
three banned cells with no other drive strength each become two cells, 0.08
to 0.12 ns slower at the slow corner. To leave room for this, the frozen design
keeps 0.2 ns of setup slack on every path and 0.3 ns on SRAM-output paths at
the slow corner, and hold repair avoids delay cells wherever buffers serve.
Applied to the released layouts by ECO, the update cost 0.656 ns of setup at
the slow corner in the partition, which kept +0.149 ns (run k10). The top kept
+1.033 ns (run r08), 0.490 ns under the frozen top. On release 1.0.1's top,
0.163 ns of its 0.451 ns loss came from the ECO partition's views, which
carry the LEF's via resistance and the corner capacitance where the frozen
views do not (run e03).

16 Eight-multiplier grade
=========================

16.1 Selection
--------------

The grade with ``MULTIPLIERS`` = 8 accepts a pair into each partition every
5 cycles, so the block sustains 4 pairs in 5 cycles, 94.4 M pairs/s at
118 MHz. It is built on the updated kit from synthesis on. One RTL serves both
grades. The define ``DFE_MULTIPLIERS`` gives the default of the parameter
``MULTIPLIERS`` of ``dfe_partition`` and of ``dfe_top``, and is 6 when it is
not set. The partitions are therefore instantiated with no parameter
override, and the grade's design descriptions and ``make bench-grade
MULTIPLIERS=8`` select the grade by setting the define. The benches take the
count as a parameter of their own and derive from it the pair interval and
their bounds.

The top derives its grade-dependent values from ``MULTIPLIERS`` as listed
below.

=====================================  ======================  ======================
Value                                  6 multipliers           8 multipliers
=====================================  ======================  ======================
Pair interval                          7 cycles                5 cycles
Dealer pace, each partition            one release in 7        one release in 5
West stream                            3 beats of 23 bits      packed 28-bit beats
                                       a result
Stream credits and west entries        2                       3
Sequence code of a partition 2 result  1, with a flag in the   7
                                       stream word's bit 67
West stream signals in the channel     25                      30
=====================================  ======================  ======================

The packed stream is used whenever the pair interval is below 7 cycles. At
6 multipliers the partition synthesizes to the netlist of release 1.0.1 (run
b02). The top at 6 multipliers differs from release 1.0.1 by the invalidate
fold of section 18, the merger's east entries of section 9.1, and the
three-beat collector's stage register (section 16.3).

16.2 Rate through the block
---------------------------

Every resource on the pair path must carry 4 pairs in 5 cycles with no lost
cycle, because the workload's bound of 94.0 M pairs/s leaves only 0.4% of the
94.4. The loads at 8 multipliers and the capacities of the grade are listed
below, with the margin that remains.

=====================================  ========================  ================================  ==========
Resource                               Load at 8                 Capacity                          Margin
=====================================  ========================  ================================  ==========
Link, one word a ``clk_link`` cycle    94.4 M pairs/s            96.0 M words/s                    1.7%
FIFO read and dealer                   0.8 pairs a cycle         one read a cycle                  25%
Dealer pace, each partition            one pair in 5 cycles      one release in 5 cycles           none
Bus queues of partitions 0 and 2       two beats in 5 cycles     queue empty 2 cycles after        3 cycles
                                                                 release
Bus credits of partitions 1 and 3      two credits a pair        both back 5 cycles after          none
                                                                 release
Crossing bus of partitions 1 and 3     0.8 beats a cycle         one beat a cycle                  25%
Result ports of partitions 0 and 2     0.2 results a cycle each  one offer in 2 cycles             150%
Result ports of partitions 1 and 3     0.2 results a cycle each  one offer in 2 cycles             150%
West stream                            0.4 results a cycle       0.417 (5 results in 12 beats)     4.2%
West credits                           0.4 results a cycle       0.48 (3 credits, 6.2 cycles)      21%
East merger                            0.8 results a cycle       one merge a cycle                 25%
East merger, results waiting           0.8 results a cycle       0.833 (west stream)               4.2%
Output stage                           0.8 results a cycle       one result a cycle                25%
=====================================  ========================  ================================  ==========

Two loops have no spare cycle. The dealer's pace counter reloads with the
pair interval less one, so a partition gets a release exactly every 5 cycles
while pairs wait for it. A release to partition 1 or 3 takes both of its bus
credits. Its pair beat reaches the east queue 2 cycles after the release and
its neighbour beat 3 cycles after, the partition's ``bus_ready`` opens one
pair interval after its previous pair beat, so it takes each beat at once,
and each credit reaches the dealer 2 cycles after its beat is taken. Both
credits are then back for a release 5 cycles after the last one.

The crossing bus carries a pair beat and, in the next cycle, its neighbour
beat, so a release to partition 1 or 3 is held in the cycle after another
one. Pairs are dealt in module order 0, 1, 2, 3, which puts the releases to
partitions 1 and 3 two cycles apart, so this hold never applies in a legal
stream. Their credits return on the two return lines in different cycles for
the same reason.

16.3 West stream
----------------

At 6 multipliers a result of partition 0 or 2 crosses in three beats of 23
bits, holding ``{0, partition 2 flag, result}`` from bit 0 up. The stream then
carries one result in 3 cycles against a load of 2 results in 7.

At 8 multipliers the load is 0.4 results a cycle, 26.8 bits a cycle. The
partition 2 flag leaves the stream and travels as the merger's sequence code 7,
so that the stream carries the 67-bit result alone. Beats are 28 bits wide,
and results are packed back to back in frames of five results in twelve beats
(335 bits and one pad bit), which carries 0.417 results a cycle, 4.2% above
the load. A frame of two results would fill five beats and carry exactly the
load, and a frame of three would fill eight and carry 0.375. Keeping the flag
would give a 68-bit word and 2.9% at 28 bits. The stream uses 30 channel
signals (valid, 28 data bits and the credit line), and the crossing traffic of
section 12.2 rises from 103 to 108 of the 110 budgeted signals.

The five results of a frame lie in its beats as listed below. Each result's
bits go out from bit 0 up, in consecutive cycles.

==========  ======================  =====  ========================
Result      First bit in its        Beats  Its bits in its last beat
            first beat
==========  ======================  =====  ========================
0           0                       3      11
1           11                      3      22
2           22                      4      5
3           5                       3      16
4           16                      3      27, then the pad bit
==========  ======================  =====  ========================

The beat that ends result 0 to 3 of a frame carries the first bits of the
next result above its own, if the collector has that result at hand. If it
does not, those bits are padding and ``stream_valid`` is low in the next
cycle. A beat after a cycle without a beat, or after the last beat of
result 4, starts result 0 of a new frame. The merger follows the frame from
``stream_valid`` alone, and it writes the first bits of a result into an entry
only while that entry is free, because a result that the collector started
always had a credit.

A partition offers its result in every other cycle only (Tieke-DFE interface,
section 2), while the beat that can start the next result comes once. The
collector therefore takes the next result in release order into a stage
register as soon as it is offered, and starts it from there when the beat
comes. The three-beat collector at 6 multipliers has the same stage
register, holding the partition 2 flag with the result, for the cycle of a
third beat, in which the next result can start.

16.4 Credits and entries
------------------------

The east merger keeps a west result in an entry from its first beat until it
is merged, and the collector holds one credit for each entry. A result started
in cycle T sends its last beat in T+3 (T+4 for result 2 of a frame), is merged
in T+4 (T+5) at the earliest, and its credit is used again from T+6 (T+7). One
credit thus serves one result in 6.2 cycles on average over a frame. Two
credits would carry 0.32 results a cycle, below the load of 0.4, and three
carry 0.48, above what the stream carries. The grade therefore has three
credits and three entries. Each entry keeps the four beats that can hold its
result and the result's place in the frame, and the result is aligned when it
is merged. The east partitions keep their two bus credits each and the
partitions their eight result credits.

At 6 multipliers a result started in cycle T sends its beats in T+1 to T+3,
is merged in T+4 at the earliest, and its credit is used again from T+6, so
one credit serves one result in 6 cycles. The two credits of that top carry
one result in 3 cycles, what the stream itself carries, and the stage
register has the next result at hand when a credit comes back. With results
waiting the stream therefore carries a result every 3 cycles, 4 results in
6 cycles with those of partitions 1 and 3 (section 9.1).

16.5 Latency
------------

The grade keeps the 42-cycle bound of section 9. A west result takes 4 or 5
cycles from its start to its merge, against 4 at 6 multipliers, and at the
full rate it can wait a few cycles in the stage register for the beat that
starts it. The latency check at 8 multipliers measured at most 36 cycles from
the release at a low rate (124 results) and 37 at the full rate (4,608
results), against 37 and 37 at 6 multipliers (run q02). ``make
latency-uncontended`` holds the low-rate case to 37 cycles at 6 multipliers
and 36 at 8, so that a cycle added anywhere on the pair path without
contention, such as a result that waits in the stage register while the
stream is free, fails it.

16.6 Size, floorplan and RTL freeze
-----------------------------------

The grade partition synthesized on the updated kit has 37,059 cells and
537,035 um2 of standard cells, with 4,243 registers and 126 clock gates,
against 35,679 cells and 513,094 um2 at 6 multipliers on the same kit (runs
m02 and g01). The partition keeps its planned size of 37,000 cells, which
synthesis meets within 0.2%.

The grade top has 23,674 cells at the grade's RTL freeze, 1,496 more than
at 6 multipliers on the same kit (runs g11 and g22). Its first plan of
22,500 cells added a few hundred cells for the packed stream to the 22,178
of run m02, and synthesis gives 5.2% more. The packed stream more than doubles the west
collector, which now holds the packing stage, the stage register and three
stream credits, and the east merger grows by half to unpack the stream into
three west entries. The units that moved are listed below against the
released RTL synthesized on the same partition views (run g11).

========================  =============  =============  ==========
Unit                      Released RTL   Grade RTL      Change
========================  =============  =============  ==========
``u_west_collector``      539            1,362          +823
``u_east_merger``         2,091          3,090          +999
Top                       22,163         23,674         +1,511
========================  =============  =============  ==========

The scatter estimator loses 338 cells to synthesis's optimization across its
boundary, and no other unit moves by more than 25 cells. The planned size
of the grade top is therefore corrected to 23,674 cells. Nothing is padded
or cut.

The plan's partition outline of 1,500.00 x 1,213.38 um was derived with the
kit-update ECO's ratio of routed to synthesized area (1.2865). The grade has
no kit-update reserve and no two-cell replacements, and its first layout on
that outline reached 648,833 um2 at global route, a ratio of 1.208 and 48.8%
utilization (run g01). The outline was therefore sized again from that area,
with the SRAM arrangement, pin edge and pin zone of section 12.1 unchanged
and the west column shortened to 589.76 um. The die follows by the rules of
section 12.2. The resulting outlines are given below.

================================  ===================================  ==========================
Item                              Value                                Run
================================  ===================================  ==========================
Partition outline                 1,470.72 x 1,190.70 um               g02
                                  (3,064 sites by 315 rows)
Partition core                    3.84, 3.78 to 1,466.88, 1,186.92 um  g02
Routed standard-cell area         649,660 um2                          g02
Utilization (section 12.1)        51.5%                                g02
Die                               3,979.68 x 2,487.30 um, 1.600:1      g13
Channels                          39.90 um and 39.84 um                g13
Keep-out                          795.94 x 621.82 um, north-east       g13
================================  ===================================  ==========================

The grade top keeps the grid of section 13 but for one band of the west
strip. Beside the channel's mouth the dealer's and the collector's nets need
every vertical track, and each TopMetal1 strap's via stacks leave a gcell
edge 11 or 12 of its 19 tracks. The rails of the strip from 1,160 to
1,325 um therefore take their vias from the strap of each net nearest the
strip's centre alone (VSS at 85.28 um and VDD at 115.28 um), while the
strip's six straps run on whole (run g15).

The grade's RTL was frozen at commit a9f3849, with the define
``DFE_MULTIPLIERS`` = 8, on these outlines. The grade's layouts of both
levels are built on these outlines, and ``make outline-m8`` holds the routed
layouts to them. A later RTL change of the grade needs a reason from a
report, a review finding or a failing test, as in section 11.

16.7 Partition logic out of the top's reach
-------------------------------------------

Some partition logic serves bus traffic that the interface allows (Tieke-DFE
interface, section 3) but that the top never sends, or acts only inside a
core reset. The grade's release counts the partition's mutants with the top's
testbench alone, so a fault in that logic shows at no port of the top. The
cases are listed below, each with the reason and the checks that cover it.

=================================  ==============================================  =====================================
Partition logic                    Why no top port shows a fault in it             Covered by
=================================  ==============================================  =====================================
Relaunch of a pair whose           The top offers every neighbour beat in the      ``make prove-neighbour-beat`` and
neighbour beat comes late          cycle after its pair beat is taken, and         ``make prove-no-relaunch``; partition
                                   behind such a bus the partition never           testbench
                                   relaunches a pair                               (``make fault-partition_relaunch_lost``)
Reset of ``bus_ready``             The top offers no beat during a core reset      ``make prove-reset-quiet``; partition
                                   or in the first cycle after it                  testbench
                                                                                   (``make fault-partition_ready_unreset``)
Reset of ``leakage_valid``         A core reset lasts at least 8 cycles, the       ``make prove-reset-length``; the data
                                   register loads 0 at its first edge, and its     registers by the argument below
                                   one early cycle only loads data registers
                                   that the next pair overwrites
Enable of the interpolator's       The enable only adds loads that no later        ``make prove-pair-spacing`` and
row sum 2 held high                read sees while pairs are at least one pair     ``make prove-sum-enable``
                                   interval apart
=================================  ==============================================  =====================================

The proofs of the top's side run on the grade top with Yosys and the
property-directed reachability engine of ABC, from any start state of its
registers. Every partition output, the core reset and flush, the core side of
the link FIFO, the west collector, the scatter estimator, the output stage,
the decoder's packet state and the merger's drain acknowledgement are free
values in every cycle. The proofs therefore cover every partition and every
such traffic that the interface allows, the real ones included. The dealer,
the east merger's capture, queues and credit returns, and the decoder's word
decode are taken from the RTL as they stand.

**Late neighbour beat.** ``make prove-neighbour-beat`` shows that, from the
first core reset on, at the pins of each of the four partitions a pair beat
that is taken is the pair last released to that partition, and that in the
next cycle, unless a core reset has begun, its neighbour beat is offered. The
beat has the kind and word that section 4 gives from the FIFO's head and
fourth words at the release. The dealer releases a pair to partition 0 or 2
only into an empty queue, loading the pair beat into the head and the
neighbour beat into the tail at once. A release to partition 1 or 3 takes both
bus credits, so the east queue holds no other credited beat, and the neighbour
beat crosses one cycle behind the pair beat. An estimate enters an east queue
only while its tail is free and nothing is captured, so it never comes between
the two beats. The dealer, the east merger and the four partitions take one
core reset net, so a reset that begins between the two beats resets the
partition as well.

``make prove-no-relaunch`` shows the partition's side on its input stage at
8 multipliers. Fed by a bus that offers every neighbour beat in the cycle
after its pair beat is taken, and otherwise any beats, the stage never
relaunches a pair. With no pair waiting, ``bus_ready`` is raised only when
the launch age has reached its end with no launch and with a result credit
free, and none of these changes in the cycle in which the pair beat is taken,
so the neighbour beat is always taken in the next cycle. The proof takes as
given that a result is never taken while all eight result credits are free.
The stage asserts this in every simulation (``credit_in_range``), but no
proof shows it. The relaunch therefore never happens behind the grade top,
and the partition testbench, whose bus leaves gaps and reserved beats between
the two beats, covers it.

**Resets inside a partition.** ``make prove-reset-quiet`` shows that no
partition's ``bus_valid`` is high while the core reset is asserted or in the
first cycle after it, under any sequence of the core reset. Every beat comes
from a queue or capture register that the same reset clears and that can
first be loaded at the end of the first cycle after it. A ``bus_ready``
without reset would rise during the reset and one cycle early after it, so
no beat is offered while the two versions differ. ``make prove-reset-length``
keeps both clocks as free inputs, so that each domain's registers load only
on its own edges, and holds ``scan_mode`` at 0. It shows that every core
reset at the four partitions' pins lasts at least 8 cycles of ``clk_core``
whenever ``rst_core_n`` keeps to section 10.2, that is, low at power-up and
low for at least 8 cycles each time it falls, whatever ``rst_link_n`` does.
The pin is counted as the first stage of its synchronizer samples it, and
the reset from the third edge on, once the synchronizer holds samples of the
pin.

A ``leakage_valid`` without reset would keep its value for the first cycle
of a reset and then load the reset value of the crosstalk stage behind it.
In that cycle it only enables the intensity and remainder registers of the
scatter subtraction, whose valid and slot registers are held in reset. Those
data registers are read only under ``scattered_valid``, and the first pair
after the reset loads them before ``scattered_valid`` rises. This step rests
on reading the RTL and is not proved.

Each of these proofs has a fault target that must fail it. The targets ask
for the neighbour beat two cycles after the pair beat at each partition in
turn, plant a dealer that loads a west neighbour beat into the tail one cycle
late, forbid a beat in the second cycle after a reset, ask for resets of 9
cycles, and drop the bus rule in front of the input stage.

**Row sum enable.** Row sums 2 and 6 share an adder. At 8 multipliers sum 2
starts in phase 8 of a pair and is last updated in phase 10, and column
product 34 loads it in phase 11. Sum 6 is updated in phases 11 and 12. With
the enable of sum 2 held high, its register also loads the adder in every
other cycle, which keeps its value while the adder is idle and takes sum 6
while sum 6 is updated. That second load matters only if it falls between a
pair's phase 8 and phase 11, which needs a pair 2 or 3 cycles ahead of it.
Pairs reach the interpolator at least one pair interval (5 cycles) apart.
Two proofs, built with Yosys and closed by the property-directed reachability
engine of ABC, cover the mutant. ``make prove-pair-spacing`` shows that the
grade partition, with every bus and result input free, never delivers two
pairs to the interpolator less than 5 cycles apart without a reset between
them. ``make prove-sum-enable`` shows that the interpolator with the enable
held high, fed pairs at that spacing, gives the same outputs as the original
in every cycle from a start of zeros. Its multipliers are replaced by free
values that agree whenever both copies present the same operands, which
includes the real multipliers. The fault targets ask for 6 cycles between
pairs, and feed the interpolator pairs 3 cycles apart, and both proofs must
then fail.

17 Metal-only revision
======================

17.1 Rule
---------

The eight-multiplier grade of section 16 is the block's production base from
release 1.2 on. Its first change is a metal-only revision, in which every
cell of the base keeps its type and place and only wiring changes. The output
framer reads 0xFFFF in a path-length field as no data, so the revision never
gives a path length of 65,535. Where section 5.8 gives ``P_k`` = 65,535,
from a sum of exactly 65,535 or from a sum clamped from above, the revision
gives 65,534. Each field follows the rule on its own. A path-length field
takes the values below, from the sum ``(sum over a of Wx[a] * R_k[a] +
2048) >> 12`` before the clamp.

=========================  ==============  ==============
Sum before the clamp       Grade           Revision
=========================  ==============  ==============
below 0                    0               0
0 to 65,534                the sum         the sum
65,535                     65,535          65,534
above 65,535               65,535          65,534
=========================  ==============  ==============

Nothing else changes. The ports, the word layout of the partition's result
and of ``out_data``, the order of results, the latency, the rate, the
configuration packets and the resets are those of section 16.

17.2 Logic
----------

The rule belongs to the interpolator's path-length clamp, which lies behind
the final-sum registers ``final_first`` and ``final_second`` of
``bicubic_interpolator``. Each holds an 18-bit sum, whose bit 17 is the sign
and bit 16 an overflow. Only bit 0 of each path length changes. It is
cleared when bit 16 is set or bits 15 to 1 are all ones, and a negative sum
still gives 0. That is a 15-input AND and one or two gates more for each path
length, about 14 gates in a partition. The change reaches the D inputs of bit
0 and bit 16 of every result entry and of the result port register in
``result_output``, and it adds no register and no cycle.

The base is built from the RTL as it stands. The revision's change is the
patch ``eco/path_length_reserve.patch``, which ``make revision-rtl``
applies to a copy of the RTL in ``build/revision/rtl``. The revision's design
descriptions, ``designs/dfe_partition_m8_metal.json`` and
``designs/dfe_top_m8_metal.json``, read the changed file from that copy and
run the locked top bench with ``+cases=tests/cases/revision``. The reference
model takes the rule as an option, and the case generator writes every case
of the top bench into ``tests/cases/revision`` with the option on. The
limits case there also holds lengths of 65,533, 65,534, exactly 65,535 and
an overflow before the rule, in the first field, the second and both, each
reaching the partition's port both straight from the interpolator and from a
waiting result entry. These cases fail on the base RTL at the 116 words where
the rule acts and pass on the patched RTL, and the released cases still pass
on the base RTL (run n01).

17.3 Spare cells of the base
----------------------------

The base carries spare cells in both levels, from which the revision's
changed logic is built. They are created after global placement, with every
input tied through a tie cell, every output open and dont_touch set on the
gates. The kinds are those that ordinary functional and timing fixes need,
at the library's drive 2 where it has one. The kit update's banned cells are
never spares. A cluster of every kind is listed below, with the areas of the
updated kit's Liberty.

===========  ==================  ======  ==========
Kind         Cell                Inputs  Area (um2)
===========  ==================  ======  ==========
Inverter     ``sg13g2_inv_2``    1       7.26
Buffer       ``sg13g2_buf_2``    1       9.07
NAND2        ``sg13g2_nand2_2``  2       10.89
NOR2         ``sg13g2_nor2_2``   2       10.89
NAND4        ``sg13g2_nand4_1``  4       10.89
NOR4         ``sg13g2_nor4_2``   4       21.77
AND2         ``sg13g2_and2_2``   2       10.89
OR2          ``sg13g2_or2_2``    2       10.89
XOR2         ``sg13g2_xor2_1``   2       14.52
MUX2         ``sg13g2_mux2_2``   3       19.96
Tie cells    3 of 7.26 um2                21.77
Cluster                          23      148.78
===========  ==================  ======  ==========

NAND4 and XOR2 have no drive 2 in the kit. The cluster's 23 inputs need three
tie cells (``sg13g2_tiehi`` or ``sg13g2_tielo``) under the kit's fanout limit
of 8, so tie cells are budgeted one for every eight inputs. The rarer kinds (NOR4, MUX2 and XOR2) may alternate
between neighbouring clusters, which makes 149 um2 an upper figure. A few
flip-flops are added as spares too. The clock tree reaches them, their D
input is tied and they carry no dont_touch. They lie on no scan chain, the
one exception to section 14, and the project's scan check counts them apart.
Gate-level runs, equivalence and coverage see the spares as unloaded logic.
No spare lies in a macro, a channel, the keep-out or a partition's halo.

The partition's spares must fit within 52% utilization of the grade's
locked outline, which cannot grow, since 1,470.72 x 1,190.70 um is
1,751,186 um2 against the locked 1,751,200 um2. The core less the macros is
1,261,999 um2, so 52% allows 656,239 um2 of standard cells. With the routed
grade's 649,660 um2 (run g02) the headroom is 6,579 um2, 1.0% of the cell
area. A cluster within 100 um of every cell would take 48 to 65 clusters,
7,142 to 9,672 um2, which gives 52.04% to 52.25%. The clusters are therefore
placed so that every standard cell lies within about 150 um of one. On a
square grid that is a pitch of 212 um, or 45,000 um2 a cluster, so the
partition's 1.25 mm2 of placeable area needs 28 clusters, and the regions
that the SRAMs and the outline cut bring that to about 33. They take about
4,900 um2, for a planned utilization of 51.9%, and the remaining 1,670 um2
is kept for the spare flip-flops and for repair.

At the top, clusters lie in each region of the top's own logic, which are
the west strip, the east column and the reset control in the south band.
The reset control lies about 1,390 um from both the strip and the column, so
it has a cluster of its own. The channel's repeater rows lie up to 1,490 um
from them and are served from the ends of the strip and the column.
Covering the strip and the column takes about 59 clusters, 8,800 um2, which
is 1.3% of the top's 671,303 um2 of standard cells (run g15). The spares must
not raise the top's global-route overflow above the 18 edges of run g15.

The base with spares is signed off as the grade was, under
``dfe_partition_m8`` and ``dfe_top_m8`` with their locked limits, and its
layouts replace those of release 1.1. The figures above are planned ones.
The base's layouts gave those below, from the project's floorplan check on
the routed layouts (runs g41 and r08).

=============================  ====================  ====================
Figure                         Partition             Top
=============================  ====================  ====================
Clusters                       38, 14 of every kind  48, all of every kind
Spare cells, ties included     437                   634
Spare flip-flops               8                     5
Area                           4,848 um2             7,441 um2
Share of standard-cell area    0.74%                 1.10%
Utilization                    51.9%                 not limited
Greatest distance to cluster   149.0 um              145.2 um
Greatest distance to a full    241.9 um              145.2 um
cluster
Global-route overflow          0 edges               116 edges
=============================  ====================  ====================

Full clusters within 150 um of every partition cell would take about
6,000 um2 and 51.96%, so at the partition only 14 clusters hold the rarer
kinds, and every cell lies within 250 um of one of them. The two clusters at
the path-length clamp's final-sum registers hold five NAND4, two NOR4, two
NOR2, two AND2 and two inverters each, for the rule of section 17.1 and a
later change. At the top the clusters cover every cell of the top's units
within 150 um, less 8 um for cells that move after global placement, which
gives 1.10% of its standard-cell area against the planned 1.3%. The top's
global route ends with 116 edges over, against 10 with the same spare
rules on the RTL before the invalidate fold of section 18 (runs g51 and
g52), because synthesis maps the top afresh after the fold and the west
collector's registers then lie apart (run g52). Spare flip-flops
lie only where the clock already has registers, because one in the strip's
link corner drew the top's clock tree through the channel.

17.4 Making the revision
------------------------

The revision starts from the routed databases of the base and is made in
the steps below.

1. The patched RTL is synthesized with the grade's synthesis script on the
   updated kit. That netlist is the revision's reference (``files.synth``),
   and equivalence is judged against it.
2. A script compares the reference with the base netlist at the changed
   registers, rebuilds their changed fan-in cones from the nearest free
   spares of each function, found by query, and moves the tie connections of
   the spares that it uses. No cell is added, removed, moved or resized, and
   the spares keep their names.
3. Only the changed nets are routed again, on Metal1 to Metal4, with every
   other wire and via held. A net whose pins change is routed again whole,
   so before it chooses the edit the script lists, by query, the layers of
   every net whose pins would change. Synthesis places the clamp's gates
   with the result output, beside the interpolator for the second length
   and at the west column's east edge for the first, and the second
   length's bit-0 net carries Metal5. The edit is therefore made at the
   clamp's inputs: the output gate of each bit 0 keeps its net and takes a
   new input built from the spares beside the final-sum registers, which
   read bits 16 to 1 there. A register output that gains a pin keeps every
   wire and via and only gains a branch from its driver (run m03).
   Metal5 and TopMetal1 of the partition stay as they are with their vias,
   and the revision re-makes at most the Metal1 to Metal4 and Via1 to Via3
   masks. Where a touched net must carry Metal5, the records name the masks
   that it needs, and those layers leave the frozen table with that reason.
4. The changed partition is extracted and timed at every corner in both
   modes. A miss is repaired with spares only, by the same script.
5. The top's own cells and wiring are unchanged. Its revision is the base
   top with the revised partition's GDS merged and its timing views read,
   and it is timed flat with the revised partition.

17.5 Sign-off of the revision
-----------------------------

Each level of the revision has its own sign-off configuration,
``dfe_partition_m8_metal`` and ``dfe_top_m8_metal``, which includes the
grade's locked limits and has a frozen table. The layouts are built in
``build/partition_m8_metal`` and ``build/top_m8_metal``. The frozen tables
are given below.

=============  ===================================  =======================================
Level          Start                                Kept
=============  ===================================  =======================================
Partition      routed DEF of the base               base layers, ports, pins, pin order,
                                                    outline and clock tree, with Metal5
                                                    and TopMetal1 held
Top            final netlist of the base top        ports, netlist and clock tree
=============  ===================================  =======================================

The top's final DEF is the base top's own file, and sign-off cannot compare
a start equal to the final layout, so the top's table starts from the base
top's netlist instead. The project's identity check then shows that the
top's DEF, pins, outline and macro places are unchanged.

Every target of the grade holds for the base and for the revision. Setup and
hold slack are at least 0 at every corner and in both modes, IR drop is
within 2.0% and 1.0%, hold buffers stay under 10% of cell area, partition
utilization is at most 52% with the spares counted, latency is at most 42
cycles, throughput at least 94.0 M pairs/s, DRC and LVS are clean, and the
outlines are those of the grade's locked limits. The revision's records
state the spares used, the nets routed again, the masks re-made and the
slack of the changed paths before and after.

18 Release order and link resets
================================

18.1 Release order
------------------

The east merger keeps the release order of every result in a FIFO of 64
three-bit sequence codes, which the dealer writes through its register
``east_sequence_code``. The codes are listed below.

====  ==========================================================
Code  Entry
====  ==========================================================
0     no entry
1     result of partition 0, or of partition 2 at 6 multipliers
2     result of partition 1
3     result of partition 3
4     drain before a packet write
5     view marker
6     invalidate
7     result of partition 2 at 8 multipliers
====  ==========================================================

A code leaves only from the head of the FIFO. A result code leaves when its
result enters the output stage, so it waits for ``out_ready``, and any other
code leaves as soon as it reaches the head. With ``out_ready`` low and the
partitions full, up to 42 entries wait at 6 multipliers and 43 at 8, in any
order of words (section 18.3). A write into the full FIFO would replace the
head result's code, and that result would never be output, against the rule of
section 10.2 that released pairs finish and are output. This specification
sets no limit on link resets while ``out_ready`` is low, so the FIFO must not
fill however many link resets arrive. The merger asserts that it is never
written while full.

18.2 Rule
---------

Each link reset gives the dealer one invalidate pulse. The dealer writes an
invalidate code only when none has been written since the last view code
was written, or since the core reset.

An invalidate code acts on the view that is running when the code reaches
the head. With no view update running, the scatter estimator clears that
view's valid flag. During an update it sets a pending flag, which makes the
update end with the flag clear. Both actions give the same state when they
are repeated, and every invalidate code written between two view codes acts
on the same view, so a second one would have no effect on the estimates.

Against a dealer that writes a code for every pulse, the ports give the same
results in the same order, with the same views' estimates marked invalid,
in every case in which that dealer loses no result, and no result leaves
later. The ports are not identical cycle for cycle. An invalidate code at
the head takes a cycle in which nothing is merged, and the fold leaves fewer
of them. With the FIFO holding a result R1, two invalidate codes and a
result R2, and ``out_ready`` high, a dealer without the fold merges R2 one
cycle later.

18.3 Bound on the release order
-------------------------------

The dealer stays in its view or drain mode until that mode's code has left
the FIFO, so at most one view or drain code waits. A view code is written
only after the previous one has left, and one invalidate code at most is
written between two view codes. At most two invalidate codes therefore
wait, one ahead of the waiting view code and one behind it. The results
that wait are bounded by the credits. The entries that can wait with
``out_ready`` low are listed below, for any order of words.

=================================================  ====  ====
Entries                                            At 6  At 8
=================================================  ====  ====
Results in the partitions, 8 result credits each     32    32
Pairs waiting at the partitions' buses                4     4
West results past partitions 0 and 2                  3     4
Results of partitions 1 and 3 in the merger's         2     2
entries
View or drain code                                    1     1
Bound B before any link reset                        42    43
Invalidate codes                                      2     2
Bound with the fold                                  44    45
=================================================  ====  ====

The FIFO therefore holds at most B + 2 entries, 44 of its 64 at
6 multipliers and 45 at 8, whatever the number or spacing of link resets.

Folding only consecutive invalidate codes would not be enough. If one pair is
released between two link resets, its result code separates their invalidate
codes, and every link reset still takes an entry. With ``out_ready`` low the
partitions are full after at most B + 1 pairs (43 at 6 multipliers and 44 at
8), the B - 1 results whose codes wait and two results in the output stage.
Forty link resets, each after one released pair, then write 40 invalidate
codes among the waiting result codes, which together need more than the 64
entries.

18.4 Logic
----------

The rule needs one register in the dealer, listed below, and a few gates
ahead of ``east_sequence_code[2:1]``, the two bits in which code 6 differs
from code 0.

=====================================  ==========  ===============================  ==================================
Register                               Reset       Set                              Cleared
=====================================  ==========  ===============================  ==================================
``u_pair_dealer.invalidate_written``   0, by       on the invalidate pulse          when the sequence code chosen is
                                       the core    (``invalidate_push``)            the view code
                                       reset
=====================================  ==========  ===============================  ==================================

While the flag is set, the invalidate pulse no longer selects code 6 in the
dealer's sequence-code choice, which then gives code 0. The pulse itself is
unchanged, and releases, markers and drains still wait for it. Drain codes
and packet writes neither set nor clear the flag. The flag is a scan flop
of the top's core chains like the dealer's other registers.

18.5 Verification
-----------------

The order FIFO probe (``make probe-order-fifo``) holds ``out_ready`` low,
fills the partitions and then pulses ``rst_link_n`` alone 100 times, at 6 and
at 8 multipliers. It runs the legal stream, a stream with the pairs in another
order, a stream that releases one pair before each of the first 43 (6
multipliers) or 44 (8) link resets, and a burst of back-to-back pulses of 8 to
10 link cycles with 0 to 30 core cycles between them and no word, at four
clock phases. Each case must end with every released pair's result output once
``out_ready`` rises and with no write into the full FIFO. The probe runs on
the RTL and on every routed top's netlist. A copy of the RTL without the fold,
and one that folds only consecutive invalidate codes, must fail it.
