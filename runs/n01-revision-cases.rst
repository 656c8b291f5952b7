.. ===========================================================================
.. n01-revision-cases.rst : cases and benches of the metal-only revision
.. ===========================================================================

=========================================
n01 Cases of the metal-only revision
=========================================

1 Change
========

The output framer reads 0xFFFF in a path-length field as no data, so the
metal-only revision of the eight-multiplier grade gives a path length that
would be 65,535, exactly or by clamping an overflow, as 65,534 (specification,
section 17). The change is the interpolator's path-length clamp alone, in
``eco/path_length_reserve.patch``, which ``make revision-rtl`` applies to a
copy of the RTL in ``build/revision/rtl``. The grade's RTL stays at commit
a9f3849.

The reference model takes the rule as an option that is off by default, and
``tests/cases/generate.py`` writes every case twice: the released cases in
``tests/cases``, unchanged, and the revision's in ``tests/cases/revision``,
with the option on. The revision's stimulus is the released one, except that
the limits case gains 14 calibration windows that give 65,533, 65,534, exactly
65,535 and an overflow (65,536) before the rule, in the first field with
12,345 in the second, in the second with 12,345 in the first, and in both.
Each of these pairs is sent to every partition once at an idle output and
then twice at the full link rate while ``out_ready`` is held low for 255
cycles. The generator checks that every released result of the revision's
cases is the released one with the rule applied, and that every test pair
reaches its lengths before the rule in every partition.

2 Cases
=======

The generator counts, from the results that it writes into each expected
file and the model's value before the limit, the results with a path length
at 65,533 or above. Only edges and limits have any. The counts of
``make cases`` on commit 78371a5 are listed below.

=============  ==========================  ===========  ===========  ==========
Case           Length before the rule      First only   Second only  Both
=============  ==========================  ===========  ===========  ==========
edges          clamped overflow            2            2            0
limits         65,533                      12           12           12
limits         65,534                      16           16           12
limits         exactly 65,535              16           16           12
limits         clamped overflow            16           16           12
limits         exactly 65,535 and clamped  0            0            12
limits         clamped and exactly 65,535  0            0            12
=============  ==========================  ===========  ===========  ==========

The limits case now takes 17,420 core cycles in the top bench against 15,091
(``FIGURE cycles``), and the whole bench stays at 23 to 26 s.

3 Runs
======

Every run is on commit 78371a5, with sign-off's bench check (Verilator), each
in its own folder under ``build/signoff``. The base RTL with the revision's
cases and the patched RTL with the released cases were judged through design
descriptions written for this record under ``build/``, which are not
committed. The verdicts are given in the following table.

==========================  ===========  ==========  ================================
Configuration               RTL          Cases       Bench
==========================  ===========  ==========  ================================
``dfe_partition_m8``        base         revision    FAIL, 10 of 12 (edges, limits)
``dfe_top_m8``              base         revision    FAIL, 11 of 13 (edges, limits)
``dfe_partition_m8``        patched      released    FAIL, 10 of 12 (edges, limits)
``dfe_top_m8``              patched      released    FAIL, 11 of 13 (edges, limits)
``dfe_partition_m8_metal``  patched      revision    PASS, 12 of 12
``dfe_top_m8_metal``        patched      revision    PASS, 13 of 13
``dfe_partition_m8``        base         released    PASS, 12 of 12
``dfe_top_m8``              base         released    PASS, 13 of 13
``dfe_partition``           release      released    PASS, 12 of 12
                            1.0.1
``dfe_top``                 release      released    PASS, 13 of 13
                            1.0.1
==========================  ===========  ==========  ================================

The last six are ``make bench-partition_m8_metal``, ``make
bench-top_m8_metal`` and the commands of the released bench targets with
``-j 3`` added, with lock and design passing in each. Every passing run gives 94.41 M pairs/s (67.43 at 6
multipliers) and 38 cycles of bench latency. ``make cases-current`` and
``make model-test`` passed on the same commit.

4 Mismatches on the base RTL
============================

The top bench stops a run after 20 errors, so the runs of section 3 list
every mismatch of edges and only the first 20 of limits::

   BENCH FAIL: test edges: word 12: ... expected 0xfffe0000, got 0xffff0000
   BENCH FAIL: test edges: word 13: ... expected 0xfffe0000, got 0xffff0000
   BENCH FAIL: test edges: word 1270: ... expected 0x0000fffe, got 0x0000ffff
   BENCH FAIL: test edges: word 1414: ... expected 0x0000fffe, got 0x0000ffff
   BENCH FAIL: test limits: word 4: ... expected 0xfffe0000, got 0xffff0000
   BENCH FAIL: test limits: 20 errors

The whole list was therefore taken another way. The model without the rule
wrote expected files for the revision's stimulus, and the base RTL passed all
9 runs against them in the four-state simulator. Its output is thus the
model's without the rule, and the revision's expected words differ from
those in the words below and nowhere else. In every one a field that is
0xFFFF without the rule is 0xFFFE in the revision, and no other bit differs.

=============  ======================================  =======  ===================================
Case           Results (from 0, one segment each)      Words    Expected against base RTL
=============  ======================================  =======  ===================================
edges          12, 13                                  2        0xfffe0000 against 0xffff0000
edges          1270, 1414                              2        0x0000fffe against 0x0000ffff
limits         4 to 11, 16 to 23 (view A)              16       0xfffe0000, 0xfffe0001,
                                                                0x0000fffe, 0x0001fffe
limits         480 to 487, 496 to 503, 512 to 527,     96       0xfffe3039, 0x3039fffe (24 each),
               536 to 543, 552 to 559, 568 to 583,              0xfffefffe (48)
               592 to 599, 608 to 615, 624 to 639
=============  ======================================  =======  ===================================

The patched RTL fails the released cases at the same 4 words of edges and
the 16 words of view A in limits, each a 0xFFFE got where 0xFFFF is expected.
Workload, latency, config, resets and backpressure have no length at 65,535
and pass on both RTLs with either set of cases.

5 Paths to the partition port
=============================

A result reaches its partition's port register straight from the
interpolator when no completed entry waits, and from a result entry
otherwise. A wrapper around the locked top bench, not committed, printed
each load of a partition's port register with its source and word in the
four-state simulator, and each load was matched to the model's result of
that partition in order. The port words equal the model's in every run but
resets, whose core resets drop results in flight, so that the loads were not
matched there. Resets has no length at 65,533 or above. The loads of the
limits case's rule-touched results are counted below, the same on the base
and the patched RTL.

=================================  =========  ===========
Field and length before the rule   Straight   From an entry
=================================  =========  ===========
First, 65,533                      10         2
First, 65,534                      12         4
First, exactly 65,535              10         6
First, clamped overflow            9          7
Second, 65,533                     7          5
Second, 65,534                     10         6
Second, exactly 65,535             9          7
Second, clamped overflow           8          8
Both, 65,533                       6          6
Both, 65,534                       8          4
Both, exactly 65,535               8          4
Both, clamped overflow             8          4
Both, exactly 65,535 and clamped   8          4
Both, clamped and exactly 65,535   7          5
=================================  =========  ===========

In edges, all four are results of partition 3. The two first-field
overflows went straight and the two second-field overflows from an entry. Every kind thus reaches the port
both ways, and the port words of the patched RTL carry the rule in both.

6 Checks
========

``make cases-current`` now copies ``tests/cases/revision`` with the released
files before it runs the generator. With one word of
``tests/cases/revision/edges.exp.hex`` edited from ``fffe0000`` to
``ffff0000``, it failed::

   Files build/ci/cases/revision/edges.exp.hex and tests/cases/revision/edges.exp.hex differ

The design check accepts a source under ``build/`` once ``make
revision-rtl`` has written it (14 of 14 items). Without the copy it fails
with ``files: 1 named files do not exist:
build/revision/rtl/partition/bicubic_interpolator.sv``, so both bench
targets run ``revision-rtl`` first.

Both revision benches run in CI's first chain. Alone with 3 threads they
took 26 s and 23 s, and the case check about 20 s against 19 s before, since
the generator now writes both folders. In a CI run of the release 1.1
sources on this machine, the first chain's steps took 853 s and the grade
chain's 1,093 s, which sets CI's time, so the first chain stays about
4 minutes shorter than the grade chain. A full CI run was not made for this
record.

7 Not covered here
==================

Coverage, mutants and gate-level runs of the revision were not run, and no
netlist or layout of the revision exists yet. The probe's wrapper, its
design descriptions and the scripts that compared the words are not
committed.
