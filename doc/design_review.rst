.. ===========================================================================
.. design_review.rst : findings against the plan and their fixes
.. ===========================================================================

=====================================
Tieke-DFE design review
=====================================

1 Scope
=======

The architecture plan was reviewed before design work by reviewers who had not
written it and who had only the requirements and the plan. They worked concrete
cases through it by reading and arithmetic, and ran nothing. A second reading
of the plan later added three cases on resets and on the scatter kernel
(R10 to R12). Every finding below was checked against the plan, and the plan
and this specification were changed where a fix is listed. The last column
names the test case (in the testbench's case list) or the layout run that
covers the finding, and says where that coverage is still missing.

2 Findings
==========

The findings are listed in the following table. Severity is critical for a
hang or a wrong result in normal operation, high for a wrong result in a
reachable corner or a budget that fails, and medium for a wrong figure.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pair held in its partition until its right neighbour arrived reached
       the output about 49 cycles after its own FIFO read, against 42, and
       the last pair of each module waited for the next view.
     - critical
     - The pair waits in the input FIFO for the word four places behind it,
       and the neighbour's samples follow as a second bus beat. No pair is
       held in a partition. Latency counts from the pair's own FIFO read.
     - Case ``latency`` (port bound of 46 cycles at a low rate, last pairs
       of a view); ``make latency-check`` (42 cycles from the FIFO read, at a
       low rate and at the full rate).
   * - R2
     - A good packet after held column-63 pairs deadlocked the block, or its
       writes reached pairs from before it.
     - critical
     - With R1 no pair is held, so the drain before a packet write ends. A
       pair whose neighbour position holds a packet takes the edge rule, and a
       word inside a packet discards the packet and is then processed.
     - Case ``config`` (loads between views and in mid-row under traffic).
   * - R3
     - The horizontal channel carried 142 to 164 signals against a budget of
       110 tracks (166 tracks of 0.48 um in 40 um, two thirds used).
     - high
     - One shared, registered crossing bus for partitions 1 and 3 (59), a
       three-beat collector stream (25), the estimate path (16) and sequence
       entries (3), 103 in all. Scan, reset and clock avoid the channel.
     - The top's global-route congestion over the channel, runs t07 and
       t12 to t16. Run t15 left 10 gcell edges over the adjusted capacity,
       beside the east merger at the partitions' east pin edges and at the
       west edge, and the detailed router cleared them.
       No check counts the nets that cross the channel.
   * - R4
     - At x = 0.3 the clamped window start moved the point into the wrong
       interval, giving the value at 1.3. Likewise at 62.5 and on the short
       axis.
     - high
     - The window start is clamped to 0 to 60 (0 to 28), and an outside tap
       is folded into the edge node, so the point keeps its interval and every
       slot keeps its bank parity.
     - Case ``edges`` (x = 0, 0.3, 62.5 and just below 63, and the same on
       the short axis).
   * - R5
     - A core reset alone let ``in_ready`` accept words for two link cycles,
       and a link reset alone moved the Gray write pointer in one step, so a
       stale entry could be dealt twice.
     - high
     - A combined FIFO reset, asserted in both domains by a request from
       either pin, with ``in_ready`` low from the second link edge. R11 then
       made every step of it synchronous.
     - Case ``resets`` (each reset alone in mid-traffic, a transfer in the
       first cycle after each).
   * - R6
     - A reset in mid-view left partial sums for the next estimates, and a
       link reset in mid-packet left the decoder expecting payload.
     - medium
     - Either reset drops a partial packet and marks the running view's sums
       invalid, so the next marker writes zero estimates.
     - Case ``resets`` (reset in mid-view and in mid-packet, with a lower
       bound on the results that each interrupted segment must deliver).
   * - R7
     - Sign-off's utilisation figure counts the macros and reads about 72%
       for a partition at the specified 52%.
     - medium
     - The specification defines utilization without the macros, and the
       project's floorplan check reports it.
     - Floorplan check in CI.
   * - R8
     - A 340 um west column beside two banks needed about 1,253 um of width
       with halos, against the 1,170 um estimate.
     - medium
     - The partition width follows from its bank row, about 1,200 um, and the
       die from W = 300 + 2.5 P.
     - First partition placement with legal macros and halos.
   * - R9
     - Three banned single-drive AND-OR-invert cells on one carry path lose
       about 0.3 ns under the kit update, against a 0.15 ns reserve.
     - high
     - The frozen design keeps 0.2 ns of setup slack on every path and
       0.3 ns on SRAM-output paths, and the kit update is tried on the first
       routed partition to set the final reserve.
     - The kit-update ECO of the routed partition, runs k05 to k09. The
       update cost the partition 0.631 ns of setup at the slow corner and
       left +0.174 ns (run k09).
   * - R10
     - An asynchronously asserted core reset cleared SRAM address and enable
       registers inside the SRAMs' hold window (up to 1.0 ns), which could
       open two word lines or write a wrong address. Timing analysis did not
       see it.
     - high
     - The core reset is asserted and released on a ``clk_core`` edge. The
       registers that drive SRAM inputs have no asynchronous reset, and the
       enable and write registers are cleared synchronously, so every SRAM
       input change is a timed path.
     - Case ``resets`` (core reset in mid-traffic, tables unchanged after
       it); hold at the SRAM pins in sign-off timing.
   * - R11
     - The combined FIFO reset cleared pointers and status at any point of
       the running domain's cycle, so the dealer could log a sequence entry
       without sending its pair, and ``in_ready`` fell outside the
       receiver's timing.
     - high
     - Each reset request is synchronized into both domains. ``in_ready`` and
       the FIFO reads stop through registers first, both sides clear only
       when each knows the other has stopped, and each leaves the FIFO reset
       only when the other has cleared.
     - Case ``resets``; the crossing check in sign-off.
   * - R12
     - A kernel write arriving while the estimator ran its passes at the end
       of a view gave estimates that mixed the old and new taps.
     - medium
     - Packets write shadow taps, which become active only at the end of a
       view update, after the old view's estimates are written.
     - Case ``config`` (kernel write in mid-view and just before a marker).
   * - R13
     - The SRAM data inputs need about 0.91 ns of hold at the slow corner,
       not 0.85 ns.
     - low
     - The plan gives 0.85 to 1.0 ns, and hold repair into the SRAMs is sized
       from the first clock tree.
     - First clock-tree run of the partition, run p08, which found about
       0.95 ns of hold needed at the SRAM inputs at the slow corner.

3 Eight-multiplier grade
========================

The plan's eight-multiplier grade was reviewed in the same way, from the
requirements, the plan, the released RTL and the records of runs m02 and b01,
by reading only. Its findings are listed in the following table, with the
same severities, and a case that did not hold is marked refuted.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The west collector held 2 credits, and the east merger had 2 west
       entries and returned a credit one cycle after merging one. A result
       taken in cycle T ended its last beat in T+3, was merged in T+4 and
       its credit was usable again in T+6. With partition 0 released in
       cycles 0 and 5 and partition 2 in 2 and 7, the stream carried 2
       results in 6 cycles against a load of 2 in 5, which held the block
       at 78.7 M pairs/s and, once partition 0's result credits were full,
       put a west pair about 55 cycles after its release, against 42.
     - high
     - The dealer's pace follows the pair interval. Below 7 cycles a pair
       the west stream packs results into 28-bit beats, in frames of five
       results in twelve beats, and the merger has three west entries and
       the collector three credits (specification, section 16). A stage
       register in the collector holds the next result, because a
       partition offers a result only in every other cycle and the packed
       beat that can start it comes once.
     - Top bench at 8 multipliers: workload at 94.41 M pairs/s (bound
       94.0), both reset runs and both backpressure runs pass. Latency
       check at 8: at most 38 cycles (run b02).
   * - G2
     - The collector put the partition 2 flag in bit 67 of the west word,
       and the merger read it as the scatter report's partition. Packing
       the 67 result bits alone would have summed every result of
       partition 2 into partition 0's tiles, so every view after the first
       would have subtracted wrong estimates in partitions 0 and 2. Packing
       all 68 bits into 28-bit beats left 2.9% of margin instead of 4.5%.
     - medium
     - With the packed stream a release to partition 2 is logged with the
       merger's sequence code 7, which was unused, and the merger reports
       the partition from the code. The stream carries 67 bits on 30
       signals.
     - Top bench at 8 multipliers: the scatter estimates of every view
       after the first are compared with the model in the workload and
       config runs, which pass, and ``make fault-grade_partition2_report``,
       which reports every west result as partition 0's, fails all nine
       runs (run b02).
   * - G3
     - Sign-off states that a bench overrides no parameter of the design
       and that the design stands once as ``dut``, while the grade's
       wrapper benches set the bench's ``MULTIPLIERS`` and move the design
       to ``WRAPPER.bench.dut``. Sign-off might refuse them.
     - refuted
     - None needed. The wrapper sets a parameter of the bench, not of the
       design, and the locked benches stay as they are.
     - The wrapper benches were run through sign-off's design and bench
       checks at both levels at 8 multipliers (run b02): no override of the
       design's parameters, and the bench finds the design and the four
       partitions below the wrapper. Sign-off's gate-level runs through
       the wrappers then passed 18 of 18 at both levels on the grade's
       synthesized and routed netlists (run g22).

4 Spare cells and the metal-only revision
=========================================

The plan's spare cells in the grade's base and its metal-only revision
(specification, section 17) were reviewed in the same way, from the
requirements, the plan, the grade's RTL, sign-off configurations and run
records, and sign-off's notes and source, by reading only. Its findings are
listed in the following table, with the same severities. The last column
names the checks that cover each finding and the runs in which they ran.
The table was written before those runs; each row's figures come from the
run that it names.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan fitted the partition's spares into 0.5% of its cell area.
       At the grade's locked outline the headroom under 52% is 0.52 x
       1,261,999 - 649,660 = 6,579 um2, 1.0%. A cluster of every planned
       kind at drive 2 takes 127 um2, and 149 um2 with the three tie cells
       that its 23 inputs need at a fanout of 8. With a cluster within
       100 um of every cell, the 1.25 mm2 of placeable area needs 48 to 65
       clusters, 7,142 to 9,672 um2, which lifts utilization to 52.04% to
       52.25%, and the outline cannot grow (1,751,186 of the locked
       1,751,200 um2).
     - high
     - Clusters within about 150 um of every cell, about 33 of them and
       4,900 um2 (51.9%), with NOR4, MUX2 and XOR2 allowed to alternate
       between neighbouring clusters, one tie cell budgeted for every eight
       inputs, and the rest of the headroom kept for repair (specification,
       section 17.3).
     - The base partition's utilization at sign-off and the project's
       floorplan check, which reports the spares' count, kinds, area and
       greatest distance from a cell. Run g41: 437 spare cells in 38
       clusters (14 of them full), 4,848 um2, 51.9% utilization, every
       cell within 149.0 um of a cluster and 241.9 um of a full one,
       SIGNOFF PASS for ``dfe_partition_m8``.
   * - S2
     - The top's own cells and wiring do not change in the revision, so
       its final DEF is the base top's DEF byte for byte. Sign-off's frozen
       check refuses a start file that is the final layout itself, and a
       check that cannot run fails, so ``dfe_top_m8_metal`` could never
       pass.
     - high
     - At the top the frozen table starts from the base top's final
       netlist and keeps ports, netlist and clock tree. The project's
       identity check shows the top's DEF, pins, outline and macro places
       unchanged (specification, section 17.5).
     - The whole sign-off run of ``dfe_top_m8_metal`` and the revision's
       identity check. Run m11: SIGNOFF PASS, 32 checks, with the frozen
       table starting from the base top's final netlist; ``make
       metal-checks`` passed 14 of 14, the identity check among them.
   * - S3
     - Routing the changed nets on Metal1 to Metal4 does not by itself hold
       Metal5. The clamp lies with the interpolator in the back region, and
       the result entries and port register in the west column, so the
       bit-0 nets between them run about 580 um, where the east-west layers
       are Metal3 and Metal5. Rebuilding the registers' fan-in cones
       changes those nets' pins, a net whose pins change is routed again
       whole, and any Metal5 segment that it had is lost, so the frozen
       check fails on Metal5.
     - medium
     - The ECO script lists, by query, the layers of every net whose pins
       would change, and makes the edit at the clamp's inputs from spares
       beside the clamp, so that the long nets keep their drivers and
       wiring. Where a touched net must carry Metal5, the masks are named
       and those layers leave the frozen table with the reason
       (specification, section 17.4).
     - The frozen check of ``dfe_partition_m8_metal``, with its count of
       nets routed again, and the record's list of masks re-made. Run m03:
       the edit was made at the clamp's inputs from 16 spares, 62 nets
       were routed on Metal1 to Metal4, the frozen check passed with
       Metal5, Via4, TopMetal1 and TopVia1 held, and the masks re-made are
       Metal2 to Metal4 and Via1 to Via3 (by XOR in run m11).
   * - S4
     - The plan put the top's spares in the west strip and the east column
       alone, but the reset control in the south band lies about 1,390 um
       from both, and the channel's repeater rows up to 1,490 um. Covering
       the strip and the column alone takes about 59 clusters, 1.3% of the
       top's standard-cell area, not 1%.
     - low
     - A cluster in the reset control's region, the repeaters served from
       the ends of the strip and the column, and about 1.3% of the top's
       standard-cell area (specification, section 17.3).
     - The base top's floorplan check and its global-route overflow, at
       most the 18 edges of run g15. Run g51: 621 spare cells in 47
       clusters, the reset control's region included, 7,292 um2, 1.08% of
       the top's standard-cell area, short of the planned 1.3%; 10 edges
       over at global route; SIGNOFF PASS for ``dfe_top_m8``.

The same reading found the following sound. Only bit 0 of each path length
changes, an exact 65,535 and a clamped overflow both give 65,534, a negative
sum still gives 0, and each field is handled on its own. Equivalence against
the reference synthesized from the patched RTL covers every changed register
cone, in the result entries and the port register alike. The revision's
cases can be built for both fields and run through the locked benches with
``+cases=``, which run n01 has since done. Spares pass structure, equivalence
and gate-level runs and need no entry in the sign-off configurations.
Sign-off's lock accepts the revision's configuration names when they include
the grade's locked limits, which run n01 also showed. The changed path has
setup margin at 118 MHz; run m03 records its slack before and after the
edit.

5 Revision B
============

Revision B of the grade top, which writes an invalidate code only once
between view codes as a metal-only change (specification of release 1.3,
section 18), was reviewed in the same way, from the requirements, the plan, the top's RTL,
the records of runs o01, m03 and m11 and the spare cells' records, and
sign-off's notes, by reading only. Its findings are listed in the following
table, with the same severities. The last column names the check or run
that covers each finding. The fold now stands in the RTL of every top
(specification, section 18), so no layout is made by revision B's
metal-only change. Findings B1 to B4 concern that change and hold for
revision B as built at commit f891285 (tag ``v1.3``). B5 holds for the RTL,
where the specification, sections 18.2 and 18.5, gives its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The RTL change gates the dealer's sequence code, and the reference
       netlist is synthesized from it. Had the layer listing then sent the
       edit to the merger's write enable, a link reset with the flag set
       would load ``east_sequence_code`` = 0 in the reference and 6 in the
       layout, which the write enable then drops. ``east_sequence_code[2:1]``,
       the write pointer and the flag would differ, and equivalence, which
       compares register by register, would fail although the ports agree.
     - medium
     - The layers and fanouts of the nets that each place would tap, the
       nearest spare flip-flop and the placed slack are listed on the base
       top first. The place is chosen from them, and the RTL change is
       written for it and synthesized again if the place changes
       (specification of release 1.3, section 18.4).
     - The place listing (``make top_m8_metal_b-place``, run m21), which
       chose the dealer's sequence-code choice, and sign-off's equivalence
       of ``dfe_top_m8_metal_b`` against the reference (run m21, passed).
       A reference synthesized whole left 19 points undecided, so the
       reference takes only the dealer from the revision's synthesis.
   * - B2
     - Sign-off holds every net to a fanout of 8, and the top's reset and
       enable nets are buffered to that. Moving the spare flip-flop's
       RESET_B onto a reset leaf net with 8 loads makes 9, and the
       electrical check fails. The same holds for any net that the edit
       taps.
     - medium
     - The ECO lists the fanout of every net that it would tap beside its
       layers, and taps a net with at most 7 loads, or a spare buffer takes
       the new load (or one existing load and the new one).
     - The ECO's fanout listing (the pulse from 4 to 6 loads, the reset
       leaf from 3 to 4) and sign-off's electrical check of
       ``dfe_top_m8_metal_b`` (run m21, passed).
   * - B3
     - Revision A's copy of the RTL is checked against its own patch.
       Applying the fold there makes revision A's source check fail and
       stops its top build, so the release run of nine configurations
       fails, and two rules that write one folder leave the last one's
       result.
     - medium
     - Revision B has its own copy, ``build/revision_b/rtl``, which
       ``make revision-b-rtl`` makes from both patches in turn and which
       only revision B's design description reads (specification of
       release 1.3, section 18.4).
     - The release run of all nine configurations from a clean clone
       (run r07), in which revision A's levels rebuilt byte for byte.
   * - B4
     - The scan check counts the flip-flops off the chains as spares by the
       prefix of their names, so after the edit it would still call every
       one a spare, while one of them holds the flag.
     - low
     - The specification names the flag's instance and gives the reason it
       is on no chain (``sg13g2_dfrbp_1`` has no scan input, and a
       metal-only change cannot add one). The scan check reports by name
       every spare flip-flop whose output drives a net (specification of
       release 1.3, section 18.5).
     - The scan check on revision B's routed layout, which names
       ``spare_34_dfrbp_0`` and must name exactly the flops of the edit
       (run m21, passed).
   * - B5
     - Two statements of the plan were too strong. With the release order
       holding a result R1, two invalidate codes and a result R2, and
       ``out_ready`` high, the base merges R2 a cycle later than revision B,
       so the ports are not identical cycle for cycle. With ``out_ready``
       low the partitions are full after at most B - 1 = 40 pairs, so 100
       link resets cannot each follow a released pair.
     - low
     - The specification claims the same results in the same order with
       the same estimate validity as the base, never later
       (section 18.2). The probe releases one pair before each of the first
       40 link resets and then sends 60 more, which still overflows a fold
       of consecutive invalidate codes only (section 18.5).
     - The probe's runs on revision B's RTL (run o02) and routed netlist
       (run m21), and the fault run with a fold of consecutive invalidate
       codes only, which overflows at link reset 34 (run o02).

The same reading found the following sound. The estimator treats every
invalidate code between two view codes alike, in the orders [V, I, I] and
[I, V, I] and with an invalidate code in the last cycle of an update. Drain codes and packet writes neither need nor clear the
flag. Releases, markers and drains already wait for the invalidate pulse,
so gating it only turns code 6 into no code. The dealer leaves its view
mode only after the update ends, so at most one view or drain code and two
invalidate codes wait, 43 of the 64 entries at most. Link resets back to
back in the FIFO's reset handshake give one flush, and a core reset clears
the flag, the release order and the sums together. The locked bench's reset
case reaches the folded branch. Equivalence matches the new register to
the spare flip-flop that keeps its own name, and a freed tie cell passes
the structure checks as it did in revision A.

6 Results ahead of their turn in the merger
===========================================

The change that lets the east merger take the next result of partition 1
and of partition 3 ahead of its turn, and gives the three-beat west
collector a stage register (specification, section 9.1), was reviewed from
the RTL of both tops and partitions and the specification's sections 2, 4,
6.3, 8, 9, 16 and 18, by reading and arithmetic and with short simulations
of the RTL on a scoreboard bench of the reviewer's own, which checked the
order, data and scatter-report partition of every merge. The review read
the first version of the change, which also gave the top at 6 multipliers a
third west credit and entry. That credit was taken out afterwards, and the
two credits kept at 6 rest on the arithmetic of section 16.4 and on the
packet phase probe, not on this review. The findings are listed in the
following table, with the severities of section 2.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The specification and the interface description no longer held:
       the credits at 6 multipliers, the claim that the top at 6 reduces to
       release 1.0.1's logic, the stage register and latencies of sections
       16.3 to 16.5, and the release order's bound of section 18.3, where
       the east entries and the west stage add up to 43 entries before link
       resets, not 39 and 41.
     - medium
     - Sections 9.1, 16.1 to 16.5, 18.1, 18.3 and 18.5 of the
       specification and sections 5 and 6 of the interface description
       were written again, with the bound at 42 and 43 entries (44 and 45
       with the fold).
     - The order FIFO probe's occupancy figures (run q02) and the
       documents of this release.
   * - W2
     - No check of the project failed on the RTL before the change at
       6 multipliers, and none held ``out_ready`` low at the full rate: a
       stall of 25 cycles from core cycle 702 left the rest of the view at
       0.500 pairs a cycle with 69 cycles of latency.
     - medium
     - The packet phase probe runs stalls of 1 to 30 cycles from every
       cycle of the view's first frames at both grades, and is a step of
       CI.
     - ``make probe-packet-phase``: 2,354 of 3,142 cases fail on the RTL
       of release 1.4, none after the change, and the faults
       ``fault-merger_in_turn`` and ``fault-west_stage_unused`` fail it
       (run q02).
   * - W3
     - The west collector's check ``credit <= CREDITS`` can never fail
       with three credits in a 2-bit count, so a spurious credit that wraps
       the count to 0 and stops the stream goes unseen. This holds at
       8 multipliers since release 1.1.
     - low
     - The collector asserts that a credit comes back only while one is
       out or in the cycle in which a result takes one.
     - ``make fault-stream_credit_extra``, a credit line that stays high,
       fails the assertion at both grades (in CI).
   * - W4
     - The order FIFO probe's streams were sized for 9 pairs in each east
       partition and no longer reached the new bound: the legal, reordered
       and paired streams stopped at 39, 40 and 38 entries of 43.
     - low
     - The legal stream stops at pair 43, the reordered stream adds one
       west pair at 8 multipliers and none at 6, and the paired stream
       releases 43 and 44 pairs.
     - ``make probe-order-fifo``: greatest occupancy 43 and 44 of the
       bounds of 44 and 45 (run q02).
   * - W5
     - The change adds about 570 cells to the top at 6 multipliers with the
       third credit, beyond the 19,800 planned, and both tops need new
       layouts.
     - low
     - The third credit was taken out, and both tops were synthesized and
       laid out again.
     - The sizes and layouts of release run r09.

The same reading found the following sound. The merger counts a result as
taken exactly when the partition sees the transfer a cycle later, a result
offered while its entry is full is offered again two cycles later, and the
entry always holds that partition's oldest unmerged result. The stage
register keeps the partition 2 flag of the result it holds. No result was
lost, doubled, reordered or given wrong data or a wrong report partition in
the reviewer's packet, stall, stress, long-stall, core-reset and link-reset
runs at both grades. The west order FIFO holds at most 18 of its 32
entries, the partitions' result queues are unchanged because their credits
count up to the transfer that they see, and every drain, view and
invalidate code still waits behind every held result. A core reset clears
the entries with the partitions, and the new registers follow the
project's reset, clock-gate and scan rules. Without contention no result
can leave later than before. No new path crosses the die, and
``result_ready`` of partitions 1 and 3 now comes from a flip-flop and an
inverter, whose short hold path into the partition's capture register was
named as one to watch at layout. Not checked by the review: synthesis,
layout, timing, equivalence, gate-level runs, coverage and mutants, and the
update window of section 8.
