.. ===========================================================================
.. signoff-top.rst : sign-off reports of the top level
.. ===========================================================================

==============================
Sign-off of the top level
==============================

1 Runs
======

The sign-off command was run on the routed top as listed below. The
partition was taken as a hardened block from its own sign-off (p-full on
p11), by its abstract, Liberty views and GDS.

==========================  ======  =========================================  =========
Output folder               Layout  Checks                                     Verdict
==========================  ======  =========================================  =========
build/signoff/t-slack-1     t08     slack, electrical, clocks                  pass
build/signoff/t-cross-1     t08     crossings, structure                       pass
build/signoff/t-slack-2     t09     slack, electrical, clocks                  pass
build/signoff/t-full        t09     all                                        FAIL
build/signoff/t-full-2      t10     all                                        FAIL
==========================  ======  =========================================  =========

A run of drc and lvs alone on t08 was stopped, because the partition was
published again while it ran, and its LVS had found the top's copy of the
partition different from the new GDS.

2 Whole run on t10
==================

Every check passed but gatesim and record, which stand in signoff/pending, and levels stays open while the partition's own run is open.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 89 s
   PASS  parasitics   3 of 3 items passed, 116 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  slack        48 of 48 items passed, 118 s
   PASS  clocks       16 of 16 items passed, 322 s
   PASS  power        4 of 4 items passed, 337 s
   PASS  lvs          10 of 10 items passed, 485 s
   PASS  ir           2 of 2 items passed, 587 s
           note: static, with ideal supplies: VDD at the 70 points of power.sources
   PASS  drc          3 of 3 items passed, 657 s
           note: black boxes, not checked inside: dfe_partition (passed in .../p-full/report.json)
   FAIL  gatesim      0 of 18 items passed, 736 s
           fail synth/test=workload: fails from seed1, ones: %Error: crosstalk_filter.sv:337:
           Assertion failed in dfe_top_tb.dut.u_u_partition0.u_crosstalk_filter
   PASS  mutants      2 of 2 items passed, 1080 s
   PASS  faults       8 of 8 items passed, 39 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dfe_top (not signed off): 29 passed; failed: gatesim, record; open: levels

The main figures are given in the next table. Slack is timed with the
partitions' Liberty views, so paths inside them are left out (see the
flat timing record).

================================  ==================
Figure                            t10
================================  ==================
Setup slack, func, slow           +1.587 ns
Setup slack, shift, slow          +6.494 ns
Hold slack, func, slow            +0.217 ns
Hold slack, func and shift, fast  +0.049 ns
Clock latency, clk_core, slow     3.188 ns
Clock skew                        0.248 ns
Port register skew                0.131 ns
Clock slew, typical               64 ps
Static IR drop, VDD / VSS         1.33 / 1.27 mV (0.11%)
Power, workload                   55.2 mW (44.2 mW in partitions)
Top cell area                     611,598 um2
DRC markers                       0
Router violations                 0
LVS                               clean
================================  ==================

3 Not run or not judged
=======================

The DRC left out the kit's extra rules, as a release does above 10,000
cells. The IR drop feeds each TopMetal2 strap at its west end and, where
the keep-out does not stop it, at its east end. Power counts each partition
with the 11.06 mW of its own run, from activity without cell delays.
