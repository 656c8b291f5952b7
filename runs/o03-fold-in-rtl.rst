.. ===========================================================================
.. o03-fold-in-rtl.rst : the invalidate fold moved into the RTL
.. ===========================================================================

=================================
o03 Invalidate fold in the RTL
=================================

1 Fault
=======

The six-multiplier top built from the RTL of release 1.0.1 lost released
results under link resets while ``out_ready`` was low, as revision A and
the grade's base did (runs o01 and o02). A burst of ``rst_link_n`` pulses
alone, 8 to 10 link cycles each with 0 to 30 core cycles between them and
no word offered, after a view's first 48 pairs had filled the partitions
and the FIFO, wrote into the full release order at the 28th pulse. The
fold of revision B (specification, section 18.2) existed only as a patch
for the grade top's metal-only revision, so ``rtl/`` kept the fault and
with it every level built from it.

2 Fix
=====

The fold is now part of ``rtl/top/pair_dealer.sv`` (commit ba93896), so
every top built from the RTL, at 6 and at 8 multipliers, writes at most one
invalidate code between two view codes. The partitions' RTL is unchanged.
The order FIFO probe gained the burst stream of section 1, which runs at
four seeds that also move the link clock's phase, and now runs by default
on the RTL at both multiplier counts with 100 link resets on all four
streams, in CI. The fault ``fold_removed`` takes the fold out of a copy of
the RTL, and the probe must then write into the full FIFO on every case.

3 Results
=========

``make probe-order-fifo`` on the RTL with the fold, and ``make
fault-fold_removed`` on the copy without it, gave the figures below. The
second column is the greatest occupancy of the 64-entry order FIFO, the
third the link reset at which the copy without the fold first wrote into
the full FIFO.

========================  ======================  ==========================
Stream                    With the fold, 6 / 8    Without, 6 / 8
========================  ======================  ==========================
legal                     39 / 39                 27 / 27
reordered                 40 / 42                 26 / 24
paired                    38 / 38                 34 / 34
burst, seeds 1 to 4       38 / 38                 28 / 28
========================  ======================  ==========================

Every case with the fold passed, with every released pair's result output
and no design assertion fired. The same probe on the RTL of release 1.0.1
(``git archive v1.0.1 rtl``, 6 multipliers) failed all seven cases, at the
same link resets as the copy without the fold, with the merger's own
assertion on a write into the full FIFO firing 37 to 64 times:

.. code-block:: text

   FAIL  burst stream, seed 1, 6 multipliers, 100 link resets
     PROBE FAIL: order FIFO written with 64 of 64 entries taken, code 6, in link reset 28 (core cycle 1606)
     design assertions failed: 37

The fold's other checks passed on the RTL: the invalidation run (13
invalidate codes written without the fold and 9 with it, and 1,472
estimates and 2,944 output words equal), the fault runs of a fold of
consecutive codes only (fails the paired stream at link reset 34), of a
flag never cleared (fails the invalidation run) and of a flag without its
reset (fails the four-state check), and the four-state check at 6 and 8
multipliers, which now samples the flag. The probe on the routed
six-multiplier top's netlist passed all seven cases in 19 s.

The hand-made mutants of the fold, planted in copies of the RTL (``make
fold-mutants``, 329 s), were all killed but the one taken as equivalent:

.. code-block:: text

   KILLED      fold_flag_unset: probe(legal reordered paired burst burst burst burst) invalidation
   KILLED      fold_flag_kept: bench(2 of 9) invalidation
   KILLED      fold_flag_unreset: xcheck
   EQUIVALENT  fold_flag_reset_high
   KILLED      fold_consecutive: probe(paired)

The grade's locked top bench alone kills five of the nine, as in run o02.

4 Not run
=========

The burst stream's pulses were drawn from four seeds only, and the probe's
paired stream is still not a legal stream, since it carries no restart
marker. The flag reset to 1 is taken as equivalent by reading the RTL, not
by proof.
