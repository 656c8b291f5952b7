.. ===========================================================================
.. f01-survivor-proofs.rst : proofs behind the grade partition's survivors
.. ===========================================================================

======================================
f01 Proofs behind the grade survivors
======================================

1 Cause
=======

Run g31 left three of the grade partition's five mutant survivors with
reasons that rested on reading the top's RTL: 15 (relaunch lost), 32
(``bus_ready`` not reset) and 12 (``leakage_valid`` not reset). Each reason
needs a fact about the grade top at the partitions' pins. This run proves
those facts at ``DFE_MULTIPLIERS`` = 8 and adds the partition's side of
survivor 15. The mutant count is unchanged, since no test was added.

2 Proofs
========

Every proof is built with Yosys (``read_slang``, gated clocks turned into
register enables by ``tests/formal/clock_enables.py``, AIGER) and closed by
ABC's ``pdr`` under a time-out of 600 s. Anything but ``Property proved``
fails the target. The proofs are listed below.

==========================  ===============================================================
Target                      Proved property
==========================  ===============================================================
``prove-neighbour-beat``    From the first core reset on, at the pins of each of the four
                            partitions, a pair beat taken (``bus_valid`` and ``bus_ready``,
                            kind 0) is the pair last released to it, and in the next cycle,
                            unless a core reset has begun, ``bus_valid`` is high with kind
                            1 and the fourth word, or kind 2, as specification section 4
                            gives them from the FIFO's head and fourth words at the release
``prove-reset-quiet``       No partition's ``bus_valid`` is high while the core reset is
                            asserted or in the first cycle after it, from any start state
``prove-reset-length``      With ``rst_core_n`` low at power-up and low for at least 8
                            ``clk_core`` samples each time it falls, every core reset at
                            the four partitions' pins lasts at least 8 cycles, for any
                            ``rst_link_n`` and ``clk_link``, with ``scan_mode`` at 0
``prove-no-relaunch``       The grade partition's input stage, fed by a bus that offers a
                            neighbour beat in the cycle after each pair beat it takes,
                            never raises ``relaunch``, given that no result is taken while
                            all eight result credits are free
==========================  ===============================================================

A release is a read of the FIFO (``read_pop``) with a pair at its head. The
decoder pops only control words and the dealer issues a marker only for a
marker word, so this is exactly the dealer's release, taken from the nets
between the FIFO and the dealer and not from the dealer's own signals.

3 Models
========

The bus proofs run on ``dfe_top`` of the grade (``tests/formal/top_bus.ys``)
with the partitions replaced by ``tests/formal/free_partition.sv``. Each
item below is driven by a free value in every cycle, so the model allows
everything the real driver does and more, and a proof on it holds for the
real top.

======================================  ==========================================================
Free in the bus model                   Remark
======================================  ==========================================================
Partition outputs                       ``bus_ready``, ``result_valid``, ``result_data``; any
                                        partition the interface allows is covered
Core reset and flush                    any reset sequence, also shorter than 8 cycles
Core side of the link FIFO              head and fourth words and their present flags, with no
                                        tie between cycles
West collector, output stage            stream, ``result_ready`` of partitions 0 and 2,
                                        ``push_ready``
Scatter estimator                       estimates and events at any time, also outside a view
                                        update
Decoder's packet state                  packet valid, header, alignment and word; the word decode
                                        (``control_pop``, ``marker_ready``) stays
Merger's drain acknowledgement          removes the release-order FIFO from the model
Undefined values                        the arms of the processes' multiplexers that no branch
                                        selects, turned into free values rather than folded
======================================  ==========================================================

Kept from the RTL are the dealer, the decoder's word decode, the east
merger's crossing capture, east queues, credit returns and estimate entry,
and the wiring of ``dfe_top``. The script asserts that no cell of the link
FIFO, reset control, collector, estimator or output stage is left after the
cut. ``prove-reset-length`` runs on a second model
(``tests/formal/core_reset.ys``) that keeps the reset control and both clocks
as free inputs (``clk2fflogic``), so each domain's registers load only on
their own edges. ``prove-no-relaunch`` runs on ``partition_input`` at 8
multipliers, with the bus and ``result_taken`` free under the two rules of
the table above.

4 Results
=========

The targets were run one after another from an empty ``build/formal`` on
commit d32275f, on a machine at a load average of about 20 on 15 cores. The
times are wall-clock times of the make targets.

=================================  ============================================  ======
Target                             Result                                        Time
=================================  ============================================  ======
``prove-neighbour-beat``           proved for partitions 0, 2, 1 and 3           52 s
``fault-neighbour_beat_later``     fails at every partition, frames 4 to 6       12 s
``fault-dealer_tail_late``         fails at partition 0, frame 7                 3 s
``prove-reset-quiet``              proved                                        1 s
``fault-reset_quiet_longer``       fails, frame 2                                1 s
``prove-reset-length``             proved                                        2 s
``fault-reset_length_nine``        fails, frame 21 of the two-clock model        1 s
``prove-no-relaunch``              proved                                        0 s
``fault-relaunch_late_neighbour``  fails, frame 6                                1 s
=================================  ============================================  ======

The ABC lines of the proofs are:

.. code-block:: text

   partition 0  Verification of invariant with 338 clauses was successful.
                Property proved.  Time =     0.99 sec
   partition 2  Property proved.  Time =     0.89 sec
   partition 1  Verification of invariant with 2175 clauses was successful.
                Property proved.  Time =    21.81 sec
   partition 3  Property proved.  Time =    24.63 sec
   bus_reset    Property proved.  Time =     0.02 sec
   core_reset   Verification of invariant with 317 clauses was successful.
                Property proved.  Time =     0.77 sec
   relaunch     Property proved.  Time =     0.06 sec

The fault targets are:

* ``fault-neighbour_beat_later`` asks for the neighbour beat two cycles after
  the pair beat, on each partition in turn. Its counterexamples also show
  that every partition's check sees pair beats taken.
* ``fault-dealer_tail_late`` applies ``tests/formal/dealer_tail_late.patch``
  to a copy of the RTL, so that the dealer loads a west pair's neighbour beat
  into the tail one cycle after the pair beat.
* ``fault-reset_quiet_longer`` also forbids a beat in the second cycle after
  a reset.
* ``fault-reset_length_nine`` asks for resets of at least 9 cycles.
* ``fault-relaunch_late_neighbour`` drops the bus rule, so a neighbour beat
  may come late.

5 Model size against proof time
===============================

The first neighbour-beat model freed only the decoder's packet word and
proved all four partitions in one run. The data words of the queues and of
the check, about 1,100 of its registers, made ``pdr`` slow. Freeing the
drain acknowledgement and the rest of the packet state, and proving each
partition's output on its own cone (``&cone``), brought it down as the
table shows.

====================================================  =========  ==========
Neighbour-beat model                                  Registers  ``pdr``
====================================================  =========  ==========
Packet word free, four partitions in one run          1,389      389 s
Drain acknowledgement free as well                    1,160      406 s
Whole packet state free as well                       1,140      123 s
The same, each partition on its own cone              330, 486   1 s, 25 s
====================================================  =========  ==========

A relaunch proof on the whole grade partition, with the result credits
left to the real result queue instead of the credit rule, was undecided
after 600 s at frame 47 (59 registers). The credit count against the
results in flight is an arithmetic invariant that ``pdr`` did not find, so
the rule was taken from the stage's own assertion instead.

6 CI
====

The nine targets follow the interpolator proofs at the end of CI's layout
chain and added about 73 s to it. That chain took 397 s in the last recorded
CI run and stays the shortest of the three, so CI's total is set by the
grade chain as before. Whole CI was not run here.

7 Not proved
============

* The data-register step of survivor 12's reason (the scatter subtraction's
  intensity and remainder registers, loaded in the first cycle of a reset,
  are overwritten before ``scattered_valid`` rises) rests on reading the RTL.
* The credit rule of ``prove-no-relaunch`` (credits never above eight) is
  asserted in every simulation of the partition but not proved.
* For survivor 32 the partition's side, that the two versions of
  ``bus_ready`` agree from the second cycle after a reset when no beat is
  offered before, rests on reading ``partition_input``.
* The proofs count a reset pin as the synchronizer's first stage samples
  it. A metastable sample at either end of the low time is not modelled.
