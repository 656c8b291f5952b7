.. ===========================================================================
.. signoff-top.rst : sign-off reports of the top level
.. ===========================================================================

==============================
Sign-off of the top level
==============================

1 Runs
======

The sign-off command was run on the routed top as listed below. The
partition was taken as a hardened block from its own sign-off, by its
abstract, Liberty views and GDS (p11 up to t10, u02 for t11).

==========================  ======  =========================================  =========
Output folder               Layout  Checks                                     Verdict
==========================  ======  =========================================  =========
build/signoff/t-slack-1     t08     slack, electrical, clocks                  pass
build/signoff/t-cross-1     t08     crossings, structure                       pass
build/signoff/t-slack-2     t09     slack, electrical, clocks                  pass
build/signoff/t-full        t09     all                                        FAIL
build/signoff/t-full-2      t10     all                                        FAIL
build/signoff/dfe_top       t11     all                                        FAIL
build/signoff/dfe_top       t11     all (second run)                           OPEN
==========================  ======  =========================================  =========

A run of drc and lvs alone on t08 was stopped, because the partition was
published again while it ran, and its LVS had found the top's copy of the
partition different from the new GDS.

2 Whole run on t11
==================

The first run on t11 failed levels, because the partition's report of that
moment said FAIL, and faults, because the IR-split fault read reports that
sign-off does not copy for its fault runs. Both were fixed without touching
the layout. The second run passed every check but gatesim, which is open
under a tool row in signoff/pending.

.. code-block:: text

   PASS  slack        48 of 48 items passed
   OPEN  gatesim      9 of 18 items passed, 359 s
           fail final/test=workload: fails from seed2: BENCH FAIL: test workload: word 0:
           segment 0 result 0 (...): expected 0x006d0065, got 0x6d43d6ea (at 111877.985 ns)
   PASS  ir           2 of 2 items passed, 451 s
   PASS  drc          3 of 3 items passed, 573 s
   PASS  lvs          10 of 10 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 727 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       12 of 12 items passed, 82 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN dfe_top (not signed off): 31 passed; open: gatesim; not applicable: frozen, rebuilt

Every run on the synthesized netlist passes, and on the final netlist every
run from seed1, seed3 and the all-ones start. From seed2 the partitions'
reset net (the top's reset synchronizer, which has no reset) starts at 0
and never falls. The partitions run as RTL, whose asynchronous resets act
at a falling edge, so ``reserve_pointer`` of ``result_output``, clocked
through a gate that is off in reset, keeps its start value. In a copy of
the run with one falling edge forced on that net at 1 ns, all nine seed2
runs passed. The kit's flip-flops clear on the reset level, and
``make gatesim-top`` (four states, both routed netlists) passes all nine
bench runs.

The main figures are given in the next table. Slack is timed with the
partitions' Liberty views, so paths inside them are left out (see the
flat timing record).

================================  ==================  ==================
Figure                            t10                 t11
================================  ==================  ==================
Setup slack, func, slow           +1.587 ns           +1.416 ns
Setup slack, shift, slow          +6.494 ns           +6.350 ns
Hold slack, func, slow            +0.217 ns           +0.213 ns
Hold slack, func and shift, fast  +0.049 ns           +0.038 ns
Clock latency, clk_core, slow     3.188 ns            3.240 ns
Clock skew                        0.248 ns            0.243 ns
Port register skew                0.131 ns            0.126 ns
Clock slew, typical               64 ps               67 ps
Static IR drop, VDD               1.33 mV (0.11%)     1.24 mV (0.10%)
Power, workload                   55.2 mW             52.2 mW
Top cell area                     611,598 um2         610,484 um2
DRC markers                       0                   0
Router violations                 0                   0
LVS                               clean               clean
================================  ==================  ==================

3 Not run or not judged
=======================

The DRC left out the kit's extra rules, as a release does above 10,000
cells. The IR drop feeds each TopMetal2 strap at its west end and, where
the keep-out does not stop it, at its east end. Power counts each partition
with the power of its own run, from activity without cell delays.

4 Release runs on t15
=====================

The top of run t15, on the partition of run u06, was signed off whole in
runs r01 (with ``--record``) and r02 (``make -j 3 signoff`` on a clean
clone of commit 53c29bc). Both ended in SIGNOFF PASS, and so did the run
with ``--release``. Sign-off's gate-level runs passed from every start,
seed2 among them, after the reset fix of ``runs/rtl-changes.rst``.

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 740 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  mutants      2 of 2 items passed, 1468 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dfe_top: 31 passed; not applicable: lock, frozen, rebuilt

================================  ==================  ==================
Figure                            t11                 t15 (r02)
================================  ==================  ==================
Setup slack, func, slow           +1.416 ns           +1.211 ns
Hold slack, fast                  +0.038 ns           +0.067 ns
Clock latency, clk_core, slow     3.240 ns            2.267 ns
Clock skew                        0.243 ns            0.147 ns
Static IR drop, VDD               1.24 mV (0.10%)     1.28 mV (0.107%)
Power, workload                   52.2 mW             51.4 mW
Top cell area                     610,484 um2         609,303 um2
Global-route congestion (edges)   2,267               10
================================  ==================  ==================
