.. ===========================================================================
.. g31-grade-mutants.rst : grade partition mutants at the release bar
.. ===========================================================================

=======================================
g31 Grade partition mutants at release
=======================================

1 Cause
=======

At a release the partition's mutants count with the design's own bench alone,
the top bench at 8 multipliers with the partition at
``bench.dut.u_partition0``. The preview of run g22 caught 25 of 30 there
against the bar of 26. Each of the five survivors was taken up again: a test
that catches it, or the reason that no port of the top can show it.

2 Run
=====

``signoff`` refuses ``--only`` together with ``--release``, and a whole
release run needs the routed layouts, which this build did not hold. The
release count was therefore taken with ``--only mutants -j 5`` on a copy of
``signoff/dfe_partition_m8.toml`` without its ``[[extra_bench]]`` table,
written into the build folder and named ``dfe_partition_m8``. The draw
follows the RTL text and the seed, which are those of run g22, so it drew
the same 30 mutants, and the verdicts are those of the preview:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 164 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
         note: survivor 12 (all): rtl/partition/leakage_correction.sv:52: u_leakage_correction.leakage_valid is never reset
         note: survivor 14 (all): rtl/partition/grid_locator.sv:185: u_grid_locator.sum_x[3] inverted in 'sum_x < 0', ...
         note: survivor 15 (all): rtl/partition/partition_input.sv:196: 'pending_valid & capture_neighbour' stuck at 0, in the logic of u_partition_input.relaunch
         note: survivor 22 (all): rtl/partition/bicubic_interpolator.sv:388: u_bicubic_interpolator.pair_phase[8] stuck at 1 in ..., in the logic of u_bicubic_interpolator.g_sum[2].u_gate_sum.enable
         note: survivor 32 (all): rtl/partition/partition_input.sv:293: u_partition_input.bus_ready is never reset

The control draw passed (the second item). No case set and no bench row was
added, because none of the five can be caught at the top's ports, as
section 3 shows, so the count of 25 of 30 stands.

3 Survivors
===========

The reasons are given in full in the specification, section 16.7. In short:

=================================  ==================================================  ==============================
Survivor                           Reason                                              Evidence
=================================  ==================================================  ==============================
12: ``leakage_valid`` not reset    Loads the held-low crosstalk flag at the first      reading of the RTL
                                   edge of a core reset (at least 8 cycles), and its
                                   one early cycle only loads data registers that the
                                   next pair overwrites before they are read
14: bit 3 of ``sum_x``             Equivalent                                          ``make prove-grid-sign``
15: relaunch lost                  The top presents every neighbour beat in the        reading of the RTL; the
                                   cycle after its pair beat is taken, and the         partition bench catches it
                                   partition always takes it then                      (``make fault-partition_relaunch_lost``)
22: row sum 2 enable held high     Equivalent at the interpolator's outputs while      ``make prove-pair-spacing``,
                                   pairs come at least 5 cycles apart, which the       ``make prove-sum-enable``
                                   partition guarantees
32: ``bus_ready`` not reset        No beat is offered by the top during a core reset   reading of the RTL; the
                                   or in the first cycle after it                      partition bench catches it
                                                                                       (``make fault-partition_ready_unreset``)
=================================  ==================================================  ==============================

For survivor 15 the dealer was read for every way in which a neighbour beat
could lag: a west release needs both queue places empty and loads the pair
and neighbour beats together; an east release takes both bus credits, so the
east queue holds nothing else, and the neighbour beat crosses one cycle
behind the pair beat; estimates enter the east queues only during a view
update, when nothing is released; backpressure at the output stops releases
through the result credits, never between the two beats; a packet write waits
until no pair is in flight. The core reset reaches the dealer, the east merger
and the partitions on one net, and ``reset_control`` releases it through the
pin synchronizer only, so it cannot cut a pair's two beats at a partition
alone. The reset rules for survivors 12 and 32 rest on the specification's
minimum reset of 8 cycles and on that same single net.

4 Proofs for survivor 22
========================

The mutant makes row sum 2 load its adder in every cycle. Sum 2 starts in
phase 8 and is read by column product 34 in phase 11, and sum 6 shares its
adder in phases 11 and 12, so the extra load matters only for a pair 2 or 3
cycles ahead. The proof has two parts, built with Yosys and proved by ABC's
``pdr``. In both, gated clocks become register enables
(``tests/formal/clock_enables.py``).

* ``make prove-pair-spacing`` proves on the grade partition, from any start
  followed by a reset and with every bus and result input free, that the
  interpolator's ``weight_valid`` never rises less than 5 cycles after the
  previous one without a reset between them.
* ``make prove-sum-enable`` builds a miter of the interpolator and its mutant
  (the mutation as sign-off draws it, pair_phase[8] stuck at 1 in the first
  select of the enable), fed pairs at least 5 cycles apart, with every other
  input free and both copies starting from zeros. Its multipliers become free
  values that agree whenever both copies present the same operands, which
  covers the real multipliers.

The results and their faults are listed below.

==============================  ===================================  ===========
Target                          Result                               Time
==============================  ===================================  ===========
``prove-pair-spacing``          ``Property proved``                  0.1 s
``fault-pair_spacing_longer``   fails, pairs 5 cycles apart found    0.1 s
``prove-sum-enable``            ``Property proved``                  240 s
``fault-sum_enable_close``      fails, a difference at frame 16      133 s
==============================  ===================================  ===========

``fault-pair_spacing_longer`` asks for 6 cycles between pairs, and
``fault-sum_enable_close`` feeds pairs 3 cycles apart. The ABC lines are:

.. code-block:: text

   prove-pair-spacing      Property proved.  Time =     0.08 sec
   prove-sum-enable        Verification of invariant with 3014 clauses was successful.  Time =     3.83 sec
                           Property proved.  Time =   240.44 sec
   fault-sum_enable_close  Output 0 of miter "build/formal/sum_enable_close/sum_enable" was asserted in frame 16.  Time =   132.64 sec

A second ``make prove-sum-enable`` on commit 176562b proved it again in
253 s. All four targets end CI's layout chain, which at 397 s in the last CI run
was the shortest of the three, so the grade chain (961 s) still sets CI's
time. Sign-off's own proof for survivor 22 ends with ``Output 0 of miter
"proof_proof_miter" was asserted in frame 0`` on its cut model of the
partition (``mutants/proofs/proof22.log``), so it keeps the mutant as a
survivor whatever the project proves. Two earlier attempts
at the same equivalence did not finish and count for nothing: Yosys's
``equiv_induct`` over the matched signals ran out its 30 minutes, and ABC's
``pdr`` on the miter with its multipliers its 20 minutes.

5 Figures
=========

The partition's release count is unchanged, as the table shows.

=====================  ================  ================
Run                    All               Control
=====================  ================  ================
g22 preview            25 of 30 (83.3%)  passed
g31                    25 of 30 (83.3%)  passed
=====================  ================  ================

The release bar of 26 of 30 is therefore still missed by one mutant, and
every survivor now has its reason. Four of the five (12, 15, 22, 32) need a
top that is not the grade's top to show at a port, and 14 and 22 are proved
equivalent by the project's own proofs, which sign-off does not read.

6 Not run
=========

The whole ``--release`` run was not repeated, and ``--only
design,bench,coverage`` was not run, because no bench row changed. No
simulation counted relaunches or beats around resets at the top. The reasons
for survivors 12, 15 and 32 rest on reading the RTL and were not proved.
