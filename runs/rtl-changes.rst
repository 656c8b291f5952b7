.. ===========================================================================
.. rtl-changes.rst : RTL changes after the freeze
.. ===========================================================================

===================
RTL changes
===================

The RTL of both levels was frozen at commit f5b2b0b (partition latency 30
core cycles, ``MULTIPLIERS`` = 6, partition outline 1,400.16 x 1,149.12 um).
Every change after it is listed below with the report, review finding or
failing test that called for it.

The changes are given in the table below, which lists each with its reason
and its effect on the synthesized netlist.

=====================  ==========================================  ==========================
Change                 Reason                                      Netlist
=====================  ==========================================  ==========================
Checks wait for the    Sign-off's gate-level runs failed at both   Partition netlist
first core reset       levels: every register starts at a random   unchanged (synthesized
                       or all-ones value there, so the RTL checks  before and after, byte
                       in the units that stay RTL read a random    for byte equal). Synthesis
                       count at the first clock edges, before the  warns that each new
                       synchronized reset has acted                ``checks_armed`` has a
                       (``west_collector`` credit check,           start value, which only
                       ``crosstalk_filter`` and                    the simulator uses
                       ``partition_input`` checks)
Clock gates open in    Sign-off's gate-level run of the top        Partition 32,313 cells
reset                  failed from one start (seed2 on t11): the   against 32,134 (19 clock
                       partitions' reset, driven by the top's      gates of the source gain
                       reset synchronizer, started low and never   an OR with the reset)
                       fell, so registers with a reset behind a
                       clock gate that stays shut in reset kept
                       their start values. The RTL, the model of
                       the block at the top, must reset from
                       every start, as the kit's flip-flops do
Link FIFO checks wait  Its checks fired at the first clock edge    None (simulation only)
for the read side's    in RTL runs from random starts
clear
=====================  ==========================================  ==========================

Each of the 13 units with concurrent checks gained one ``checks_armed`` bit,
set on the first clock edge at which ``rst_core_n`` is low, and every check
is disabled until it is set. The RTL of the function itself is unchanged.

The clock gates of the 19 groups of registers that have a reset (the
result queue pointers and port register of ``result_output``, the kept and
neighbour registers of ``partition_input`` and ``crosstalk_filter``, the
estimate tables of ``scatter_subtraction``, and at the top the progress,
estimate, shadow-tap, sum, header and output registers) now also open while
``rst_core_n`` is low. Every such register then sees clock edges during a
reset from any start state, and the reset acts on it there as in the kit's
flip-flops, which clear on the level. The cost falls in reset alone. The
gates of registers without a reset are unchanged: they hold the coefficient
copies, the FIFO's words and pointers and other data that must survive a
reset or move only with their enable, and opening them in reset would
change that. The fixes of review rows R10 and R11 stand: the registers
that drive SRAM inputs keep their clock and their synchronous clear, and
each reset alone still stops the FIFO sides through registers first.

``link_fifo`` gained the same ``checks_armed`` bit as the other units. It
is set at the first core clock edge at which the combined reset clears the
read side, and not at the first link reset, because the link clock can
reach that before the core side has stopped, with pointers still at their
start values.

Both changes were run against the unchanged RTL in the top's testbench,
with every register started at a random value (the simulator's random
reset, seeds 1 to 40, each of the 9 testbench runs, in the simulator that
sign-off uses for its gate-level runs). The RTL before the change failed
from 14 of the 40 seeds: the ``link_fifo`` checks at the first clock edge
(10 seeds), and ``result_output`` line 208 at the first result (seeds 16,
20, 39 and 40), the failure of sign-off's run from seed2 on t11. The RTL
after the change passed all 360 runs. The probe's scripts were not
committed.

Both levels were then rebuilt on the changed RTL and signed off whole (run
r01). Sign-off's gate-level runs take the synthesized and the final netlist
of the level, with the partitions as their RTL at the top, from the starts
seed1, seed2, seed3 and all ones. Every run passed at both levels, among
them the start that failed on t11 (seed2) and the ``resets`` case, in which
each reset falls alone in mid-traffic and a transfer follows in the first
cycle after it:

.. code-block:: text

   dfe_partition  PASS  gatesim      18 of 18 items passed
   dfe_top        PASS  gatesim      18 of 18 items passed
                  final/test=resets   passes from seed1, seed2, seed3, ones
                  final/test=workload passes from seed1, seed2, seed3, ones

The ``dfe_top:gatesim`` row was then removed from ``signoff/pending``.


Eight-multiplier grade
======================

The grade's work changed the RTL again for a new configuration, not for a
fault of the released one. The changes are listed below. At 6 multipliers
every changed unit reduces to its released logic: both levels synthesized
at 6 give netlists equal byte for byte to release 1.0.1's (run b02), and
both released levels rebuilt to their hand-off views equal release
1.0.1's layouts (run g22).

=========================  ==========================================  ==========================
Change                     Reason                                      Netlist at 6
=========================  ==========================================  ==========================
``DFE_MULTIPLIERS``        The hardened partition must be              unchanged
gives the default of       instantiated with no parameter override,
``MULTIPLIERS`` in the     so the grade is chosen by a define that
partition and the top      both levels' defaults follow
(commit 6a9c142)
Dealer pace, packed west   Run b01: at 8 multipliers the top bench     unchanged
stream, three credits,     read 67.43 M pairs/s against 94.0, because
sequence code 7 and the    the dealer paced every partition by 7
collector's stage          cycles and the west stream carried one
register (commit 7563459)  result in 3 cycles; review findings G1 and
                           G2
East merger declarations   readability, no change of function          unchanged
aligned (commit a9f3849)
=========================  ==========================================  ==========================

The grade's RTL is frozen at commit a9f3849 (specification, section 16.6).


Metal-only revision
===================

The grade's RTL stays at commit a9f3849 for the base layout. The revision's
change is the patch ``eco/path_length_reserve.patch``, which ``make
revision-rtl`` applies to a copy in ``build/revision/rtl``, and the
revision's design descriptions read the changed file from there. It is
listed below.

=========================  ==========================================  ==========================
Change                     Reason                                      Netlist
=========================  ==========================================  ==========================
Path-length clamp gives    The output framer reads 0xFFFF in a         Base netlists unchanged.
65,534 where it gave       path-length field as no data, so the        In the revision only
65,535, after an exact     revision must never send it                 bit 0 of each path
65,535 or an overflow      (specification, section 17)                 length changes
=========================  ==========================================  ==========================

The revision's cases fail on the base RTL at the 116 words where the rule
acts and pass on the patched RTL, at the partition and at the top, and the
released cases still pass on the base RTL (run n01).


Revision B
==========

Revision B is a second metal-only change of the grade top. Its change is the
patch ``eco/invalidate_fold.patch`` on the dealer, which ``make
revision-b-rtl`` applies after revision A's patch to a copy of its own in
``build/revision_b/rtl``. The grade's RTL and revision A's copy stay as they
are. It is listed below.

=========================  ==========================================  ==========================
Change                     Reason                                      Netlist
=========================  ==========================================  ==========================
An invalidate code enters  Run o01: with ``out_ready`` low every link  Base netlists unchanged.
the release order only     reset wrote one invalidate code into the    In revision B one
when none has entered      east merger's order FIFO, which was         register
since the last view code   written while full at the 27th link reset   (``invalidate_written``)
or the core reset          of a legal stream (24th at the least) and   is added, and the D
(``invalidate_written``    lost one result for each such write,        cones of the dealer's
in ``pair_dealer``)        against the specification, section 10.2     sequence code change
=========================  ==========================================  ==========================

On revision B's RTL the order FIFO probe passes with 100 link resets on the
legal, the reordered and the paired stream, every update's estimates and
every output word equal the grade RTL's under link resets in views, updates,
packet writes and around core resets, and the locked top bench passes on
the revision's cases (run o02).


Invalidate fold and checks in shift mode
========================================

Both changes stand in the RTL itself, so every level built from it takes
them at 6 and at 8 multipliers. Revision B's patch and copy are no longer
made. They are listed below.

=========================  ==========================================  ==========================
Change                     Reason                                      Netlist
=========================  ==========================================  ==========================
An invalidate code enters  Runs o01 and o03: with ``out_ready`` low    Top at 6 and 8: one
the release order only     every link reset wrote one invalidate code  register
when none has entered      into the east merger's order FIFO, which    (``invalidate_written``)
since the last view code   was written while full from the 24th link   and the D cones of
or the core reset          reset, and lost one result for each such    ``east_sequence_code[2:1]``.
(``invalidate_written``    write, against the specification, section   Partitions unchanged
in ``pair_dealer``,        10.2
commit ba93896)
Every check off while      Run s02: a simulation of the RTL in shift   None: both levels at 6
``scan_en`` is high and    mode stopped on the link FIFO's and the     and 8 synthesized before
armed again only at the    partitions' checks, because every register  and after, byte for byte
next reset (commit         loads its functional input there            equal
91e6e4d)
=========================  ==========================================  ==========================

The order FIFO probe passes on the RTL at both multiplier counts with 100
link resets on four streams and fails on a copy without the fold (run o03),
and the shift-mode run passes after a shift of 400 cycles and fails on the
RTL before the second change (run s02).

Merger results ahead of their turn
==================================

The change stands in the RTL of both tops. It is listed below.

=========================  ==========================================  ==========================
Change                     Reason                                      Netlist
=========================  ==========================================  ==========================
An entry for each of       Runs q01 and q02: after a packet that       Top at 6 and 8: two
partitions 1 and 3 in the  followed an odd number of a view's pairs,   67-bit entries with their
east merger takes its next or after a stall of ``out_ready``, the      flags, two clock gates
result as soon as it is    merger lost a cycle on each east port in    and the result multiplexer;
offered, and the           every frame (8 multipliers) or each west    at 6 also a 68-bit stage
three-beat west collector  result waited a cycle (6) for the rest of   register, its flag and
keeps the next result in   the view, against the 42-cycle bound and    clock gate. Partitions
a stage register (commits  the rate of the specification, sections 9   unchanged
4dafd1b and 908b2f1)       and 16.2
=========================  ==========================================  ==========================

The packet phase probe fails 2,354 of its 3,142 cases on the RTL of release
1.4 and passes all of them on the mended RTL at both multiplier counts
(run q02).
