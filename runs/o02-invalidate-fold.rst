.. ===========================================================================
.. o02-invalidate-fold.rst : revision B's fold under link resets
.. ===========================================================================

======================================
o02 Invalidate fold under link resets
======================================

1 Change
========

Revision B writes an invalidate code into the east merger's order FIFO only
when none has been written since the last view code or the core reset
(``invalidate_written`` in ``pair_dealer``, ``eco/invalidate_fold.patch``).
Run o01 showed the grade's order FIFO written while full at the 27th link
reset of a legal stream with ``out_ready`` low. This record gives the runs
of revision B's RTL and netlists under the same conditions, the run that
shows that the fold loses no invalidation, and the mutants of the fold. Every
run used the grade's RTL and the two patches of commit e8f44a4, which no
later commit changes.

2 Probe on the RTL
==================

``make probe-order-fifo-b`` runs tb/order_fifo_probe_tb.sv on
``build/revision_b/rtl`` at 8 multipliers with 100 link resets while
``out_ready`` is low. The legal and the reordered streams are those of run
o01. The paired stream sends a view marker and then, before each of the
first 40 link resets, one pair in column 63, which is released at once, and
waits for its release. The last 60 link resets come with no pair. It sends
no restart marker, because a marker would hold the dealer in its view mode
behind the waiting results, so it is no legal stream. Partition 3 holds 9
pairs with ``out_ready`` low, so the last four pairs go to partitions 0
to 2. Every case must then output every released pair once ``out_ready``
rises, and the partitions must have taken as many pair beats as pairs were
released.

.. code-block:: text

   PASS  legal stream, 8 multipliers, 100 link resets
     order FIFO: greatest occupancy 39 of 64 entries, 0 writes into a full FIFO
     100 link resets, 100 flushes, 1 invalidate codes written, 43 pairs released, 43 taken by the partitions, 43 results output
   PASS  reordered stream, 8 multipliers, 100 link resets
     order FIFO: greatest occupancy 42 of 64 entries, 0 writes into a full FIFO
   PASS  paired stream, 8 multipliers, 100 link resets
     paired: order FIFO holds 38 (west 10, partition 2 10, partition 1 9, partition 3 9, drain 0, view 0, invalidate 0)
     order FIFO: greatest occupancy 38 of 64 entries, 0 writes into a full FIFO
     100 link resets, 100 flushes, 1 invalidate codes written, 40 pairs released, 40 taken by the partitions, 40 results output

In each case revision B wrote one invalidate code for the 100 link resets,
because no view code was written after the first of them.

The same probe on the grade's RTL fails every stream. The table gives the
greatest occupancy and the link reset that first wrote into the full FIFO.

=====================  ==================  ==================
Stream, 8 multipliers  Grade RTL           Revision B
=====================  ==================  ==================
legal                  65, reset 27        39
reordered              65, reset 24        42
paired                 127, reset 34       38
=====================  ==================  ==================

On the paired stream the grade writes a code for every pair and every link
reset. It overflowed at link reset 34 with a result code of partition 2,
and 2 of 40 results left. ``make probe-order-fifo`` with its defaults still
fails on the grade's RTL at link resets 27, 26, 27 and 24, as in run o01.
It stays a listed miss outside CI.

3 Probe on the netlists
=======================

``make probe-order-fifo-b-gates`` runs the same probe on a top netlist with
revision A's partition netlist in all four instances, in four states from
X with the kit's cell and SRAM models. A netlist keeps the names of
register outputs only, so this run reads the merger's pointers and captured
code, the dealer's ``invalidate_pending`` and mode, and counts a release by
the result code that the merger captures. The revised top's final netlist
was not built in this build folder, so the runs below used copies of the
netlists named.

=============================================  ================  =============================
Top netlist                                    SHA-256 (first    Result
                                               16 digits)
=============================================  ================  =============================
Revision B's reference, the patched top        c9b34bcf7537dc43  3 of 3 streams passed
synthesized whole, as
``top_m8_metal_b-synth`` first made it
Revision B's reference, the patched dealer     bcdc6f45e4fab4b2  3 of 3 streams passed
spliced into the base's units, as
``top_m8_metal_b-synth`` now makes it
Revision B's final netlist, development        ba66553b2b0e1ee0  3 of 3 streams passed,
build of the metal-only ECO (flag in                             figures equal to the RTL's
``spare_34_dfrbp_0``)
Routed base top, release 1.2 (run r06)         4f7244b52e91f061  3 of 3 streams failed
=============================================  ================  =============================

The partition netlist was revision A's final netlist of run r06
(b7137bff722de522). Each netlist run took 7 to 10 s for all three streams.

4 Fault runs
============

``make fault-fold_consecutive`` applies tests/faults/fold_consecutive.patch
to a copy of revision B's RTL. The flag is then cleared by every other code
written, so only consecutive invalidate codes fold. The probe must fail the
paired stream by a write into the full FIFO and pass the two streams whose
link resets release no pair:

.. code-block:: text

   PASS  legal stream, 8 multipliers, 100 link resets
   PASS  reordered stream, 8 multipliers, 100 link resets
   FAIL  paired stream, 8 multipliers, 100 link resets
   PROBE FAIL: order FIFO written with 64 of 64 entries taken, code 7, in link reset 34 (core cycle 2518)

``make fault-fold_gates_base`` runs the netlist probe on the routed base top
(``build/top_m8/final/dfe_top.v``), which must fail every stream by a write
into the full FIFO. It failed at link resets 27, 24 and 34.

5 Invalidation
==============

``make fold-invalidation`` runs tb/invalidate_fold_tb.sv on revision B's
RTL and on the grade's RTL, with ``out_ready`` high. The bench loads the
channel and calibration tables and a kernel, and sends views of 128 pairs
that cover every tile. It reads the 64 estimates that each view update
writes at the partitions' bus ports, and requires all of them zero after a
view that a reset made invalid and all non-zero after a valid one. Link
resets fall once the FIFO has opened after power-up, in mid-view with pairs
in flight, three times between releases within a view, three times back to
back, during a view update (with the opened view's pairs sent after it
without a restart marker), during a packet write, in the first link cycle
after the core reset pin rises and after the core domain leaves reset, and
overlapping a core reset in both orders. Calibration values stay below
34,000, so the metal-only revision's rule for 65,535 never acts. Both RTLs
passed, and their estimates and output words were equal:

.. code-block:: text

   update 2, view 1, one link reset: 64 zero and 0 non-zero estimates, zero expected
   update 3, view 2, three link resets between releases: 64 zero and 0 non-zero estimates, zero expected
   update 4, view 3, three link resets back to back: 64 zero and 0 non-zero estimates, zero expected
   update 5, view 4, no reset: 0 zero and 64 non-zero estimates, valid expected
   update 7, view 6, opened by the update that the link reset hit: 64 zero and 0 non-zero estimates, zero expected
   update 9, view 8, link reset during a packet write: 64 zero and 0 non-zero estimates, zero expected
   PASS  invalidate codes written: 13 by the grade's RTL, 9 by revision B
   PASS  1472 estimates and 2944 output words equal on both RTLs

A link reset whose pin falls inside a core reset and stays low after it
gave no flush on either RTL, and neither did one during the FIFO's
power-up reset handshake. The core reset has already cleared the sums
there. ``make fault-fold_flag_kept`` runs the bench on a copy whose flag is
never cleared. It failed updates 2, 3, 4, 7 and 9 while the grade's RTL
passed.

6 Locked top bench
==================

``make bench-top_m8_metal_b`` runs sign-off's lock, design and bench checks
of ``signoff/dfe_top_m8_metal_b.toml`` on designs/dfe_top_m8_metal_b.json,
which reads every source from ``build/revision_b/rtl`` and runs the locked
top bench at 8 multipliers on ``tests/cases/revision``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        13 of 13 items passed, 33 s
   figures: bench_mpairs_per_s=94.41 bench_cycles=19975 bench_max_latency_cycles=38

7 Mutants
=========

``make fold-mutants`` applies each patch below to a copy of revision B's RTL
and runs the locked bench (its nine runs in the four-state simulator, ``make
fold-bench``), the probe, the invalidation run and revision B's four-state
check of control after reset (``make xcheck`` with the settings of
``xcheck-m8-metal-b``, which samples the flag). The invalidation run also
fails when a copy writes as many invalidate codes as the grade's RTL, since
the fold then has not acted. The sweep took 341 s.

=========================  =============================  ==================================
Mutant (tests/faults/)     Locked bench                   Killed by
=========================  =============================  ==================================
fold_flag_unset            passed                         probe, every stream; invalidation
fold_flag_kept             ``resets`` runs failed         invalidation
fold_flag_unreset          passed                         four-state check
fold_flag_reset_high       passed                         none, equivalent (see below)
fold_gate_inverted         ``resets`` runs failed         probe, every stream; invalidation
fold_clear_on_drain        ``resets`` runs failed         invalidation
fold_set_every_code        ``resets`` runs failed         invalidation
fold_code_dropped          ``resets`` runs failed         invalidation
fold_consecutive           passed                         probe, paired stream
=========================  =============================  ==================================

Two mutants survive the locked bench and are killed by the probe. A flag
that is never set is the grade's logic, and a consecutive-only fold differs
from it only with releases between link resets, so both overflow only with
``out_ready`` low for many link resets. The locked bench can hold
``out_ready`` low, but a case that overflows the grade's FIFO would also
fail revision A, whose design description runs the same case folder and
which keeps the overflow as a listed miss. No case was therefore added to
``tests/cases/revision``.

A flag reset to 1 differs from revision B only from a core reset to the
first view code written. Every invalidate code in that span acts on sums
that the core reset has already cleared, and the next view code clears the
flag. The only other difference is a cycle in which the merger pops the
folded code, which can make a result leave one cycle earlier. This rests on
reading the RTL and is not proved. A flag without a reset differs in the
same span only, and no port shows it: in the four-state RTL an unknown flag
suppresses the code, because a branch on an unknown condition is not
taken. Only the four-state check, which samples the flag itself, kills it.

8 Times
=======

The steps in ``CI_FOLD`` took the times below, one after another with at
most four threads.

==============================  =======  ========
Target                          Result   Time
==============================  =======  ========
``probe-order-fifo-b``          passed   3.5 s
``fault-fold_consecutive``      passed   4.7 s
``fold-invalidation``           passed   5.8 s
``fault-fold_flag_kept``        passed   5.8 s
``bench-top_m8_metal_b``        passed   28.5 s
==============================  =======  ========

Outside CI, ``probe-order-fifo-b-gates`` took 7 to 10 s,
``fault-fold_gates_base`` 8.2 s, ``fold-bench`` 21.4 s and ``fold-mutants``
341 s.

9 Not covered
=============

The netlist probe has not run on a final netlist built in a clean build of
revision B, only on a copy of a development build. The invalidation run,
the mutant sweep and the locked bench ran on the RTL only, and sign-off's
own mutants, coverage and gate-level runs of ``dfe_top_m8_metal_b`` were
not run. The paired stream and the view opened during an update carry no
restart marker, so they are not legal streams, and none of these runs
covers scan mode.
