.. ===========================================================================
.. s02-shift-mode-checks.rst : the design's checks in scan shift mode
.. ===========================================================================

=====================================
s02 The design's checks in shift mode
=====================================

1 Fault
=======

A chip-level simulation of the RTL that enters shift mode (specification,
section 10.3) stopped within the first core edges. Each unit armed its
checks once, at the first reset, and they stayed armed, while ``scan_en``
opens every clock gate through its test enable. The RTL has no scan
multiplexers, so in shift every register loads its functional input at
every edge. The link FIFO's read pointer then advances without a pop, and
its check that it holds at most 16 words failed first. With that check held
off, checks of ``result_output``, ``leakage_correction``,
``crosstalk_filter`` and ``grid_locator`` failed next. The function itself
was not at fault.

2 Fix
=====

Every concurrent check of the RTL is disabled while ``scan_en`` is not 0,
and each unit's ``checks_armed`` is cleared while ``scan_en`` is high, so
the checks come on again only at the next reset that clears the unit's
state (the core reset, or the link FIFO's core-side clear). The
calibration table's check had no arming and now has it. The three checks
of parameters at elaboration are unchanged. The change is in simulation
code only: the partition at 6 and 8 multipliers and the top at 6 and 8
multipliers were synthesized before and after it, and all four netlists are
equal byte for byte.

The new bench ``tb/shift_mode_tb.sv`` (``make shift-mode``, in CI) loads a
case's tables by packets, raises ``scan_en`` and ``scan_mode`` between
clock edges, runs both clocks at 25 MHz for 400 core cycles with random
``scan_in`` and ``in_data``, returns to the rated clocks, gives a power-up
reset and runs the whole workload case, checking every output word against
the reference model's. A run fails on any failed assertion, even after its
pass line. ``make fault-shift_output_bit`` inverts bit 0 of the output
words in a copy of the RTL, and the run must fail on the word check with no
assertion failed.

3 Results
=========

==========================  ========================================  ==============================
Run                         Before (commit ba93896)                   After
==========================  ========================================  ==============================
6 multipliers               211 failed assertions, first at           4,608 of 4,608 words correct,
                            ``link_fifo.sv:258`` at the second shift  no failed assertion
                            edge (118,857 ns)
8 multipliers               230 failed assertions                     4,608 of 4,608 words correct,
                                                                      no failed assertion
==========================  ========================================  ==============================

.. code-block:: text

   case workload: 3525 configuration entries, 4608 results, 6 multipliers
   shift mode for 400 core and 400 link edges, left at 134787.006 ns
   4608 of 4608 results received after the shift
   SHIFT PASS: every word of case workload after 400 shift cycles at 6 multipliers

Some of the failures before the fix fell in the cycles between leaving
shift and the reset, which is why the checks stay off until the reset. The
partitions' checks failed only with random ``in_data`` during the shift;
with ``in_data`` at zero only the link FIFO's and one of
``result_output``'s fired. Both new steps take under 12 s. The top bench at
6 and 8 multipliers, the four-state check, both levels' coverage and
mutants, the formal proofs and their faults passed on the changed RTL. The
row-sum proof's script names its target multiplexer by the number that
synthesis gives it, which the change moved, and was updated to the same
multiplexer.

4 Not run
=========

The bench runs the RTL only, which has no scan chains, so ``scan_in``
reaches nothing there; the chains are shifted on the routed netlists by
``make scan-shift``. Capture (``scan_en`` low with ``scan_mode`` high) is
not a mode of the specification and was not run. The coverage figures move
slightly, because 14 always-taken branches of the arming went away
(partition 99.54% of lines and branches, top 99.06% and 97.74%).
