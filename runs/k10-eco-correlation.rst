.. ===========================================================================
.. k10-eco-correlation.rst : partition ECO timed as sign-off times it
.. ===========================================================================

=====================================
k10 ECO timing against sign-off
=====================================

1 Cause
=======

In run k09 the partition ECO's own timer read -0.189 ns at the slow corner on
``u_crosstalk_filter.filtered_bottom[12]`` after its second round, where
sign-off read +0.174 ns on the routed result. The ECO repaired setup to the
frozen flow's 0.3 ns margin, which had been the reserve for the kit update
that the ECO itself applies.

2 Trace
=======

The path was timed on the routed k09 layout of run r02 in one session per
parasitic source, with the updated Liberty and the partition's SDC. The
timer gave +0.1726 ns on sign-off's slow SPEF, against +0.1736 ns in
sign-off's own report, so the two timers agree and the gap lies in the
parasitics. Clock arrival, uncertainty (0.25 ns), the 5% derates and the
clock reconvergence pessimism (0.090 ns) are the same in every report
below. Only the data arrival differs:

.. code-block:: text

   sign-off SPEF        9.3705  data arrival time    0.1726  slack (MET)
   ECO extraction       9.4820  data arrival time    0.0680  slack (MET)
   ECO, repaired state  9.7386  data arrival time   -0.1887  slack (VIOLATED)

The 0.363 ns between the first and last line has two causes.

- 0.257 ns: the ECO reported its figure right after its repair, when every
  net that the repair had changed (14 resized cells and 43 hold buffers in
  k09's second round) was timed on the placement estimate. On this path the
  estimate gave more load than the routed wires:

  .. code-block:: text

                          repaired state   routed, extracted   sign-off
     _05994__feed/X       19.9 fF          13.9 fF             13.6 fF
     _05994_/Y            33.0 fF          25.2 fF             25.0 fF
     _06206_/Y            17.3 fF          11.2 fF             11.1 fF

- 0.105 ns: the router's extraction, run the way sign-off runs its own (the
  kit's rules, the LEF's cut resistance, capacitance times 1.12), gives 2 to
  6% more capacitance per net than sign-off's extractor. The ECO's
  extraction of the frozen wiring at the start of each round is the same.

The trace found one more fault. The platform's RC script sets every via to
2 ohm, a tenth of the LEF's cut resistance, for its estimates, and the
database that the ECO writes keeps that value. The ECO partition's timing
views for the top and the top ECO's extraction between rounds were made
from such databases, with too little via resistance. Extracted with the
LEF's values the same layout read 0.028 ns worse on this path.

The frozen flow's databases hold the same value, and the frozen partition's
timing views were written from the flow's own extraction, which also gives
all three corners the typical capacitance. Those views are inputs of the
frozen top's layout and stay as they are. Views written again from the
frozen partition with the LEF's cut resistance and the corner capacitance
(times 1.12, 1.0 and 0.88) were given to sign-off's ``slack`` check of the
frozen top of run r02:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 116 s
   figures: period_ns=8.474 setup_slack_ns=1.1675 hold_slack_ns=0.067239

against +1.211 ns and +0.067 ns on the views of the release, so the frozen
top stays signed off. The hand-off of the ECO levels takes its views and
parasitics from the ECO databases, which now hold the LEF's values.

3 Correlation
=============

Every endpoint of the k09 layout was timed on the ECO's extraction and on
sign-off's. The table gives the ECO's slack less sign-off's.

============================  =====  ==============  ==============
Check                         Ends   Lowest (ns)     Highest (ns)
============================  =====  ==============  ==============
Setup, slow, worst 50         50     -0.134          -0.065
Setup, slow, all              3,639  -0.165          +0.041
Hold, fast, all               3,619  -0.009          +0.012
============================  =====  ==============  ==============

The ECO's own figure can be at most 0.041 ns too good in setup and 0.012 ns
in hold. The setup margin is now 0.05 ns and the hold margin 0.02 ns, and
the SDC's clock uncertainty stays in every check.

4 Change
========

- Each ECO round ends by extracting the whole routed layout as at its start
  and reporting that figure (``routed``). If setup or hold misses its
  margin, a short repair on the extracted wiring follows, its nets are
  routed and extracted again, at most twice (``finished_1``, ``finished_2``).
- The margins come from section 3, with the reason in the script.
- Downsizing by slack runs only in a round that starts on extracted wiring.
  After the swaps the rerouted nets ended 0.72 ns slower than their
  placement estimate (setup +0.433 ns estimated, -0.288 ns routed).
- Hold repair runs only where an end misses the margin. Otherwise the
  router pads every near end against coupling and variation, which
  sign-off does not time.
- The cut resistance of the LEF is put back before each extraction and
  before the database is written.

The same changes went into the top ECO (run e03).

5 Run
=====

``make partition-eco`` on the frozen partition of run r02 (commit b659c14),
then a whole sign-off with ``--record``:

.. code-block:: text

   eco: routed         slow setup  -0.288 ns  u_crosstalk_filter.filtered_bottom[12]$_DFF_P_/D
   eco: finished_1     slow setup   0.093 ns  u_crosstalk_filter.filtered_bottom[12]$_DFF_P_/D
   eco: finished_1     fast hold    0.033 ns  u_calibration_table.g_bank[1].u_bank.u_macro/A_REN
   eco: cells added 8194, removed 2278, resized 9163, moved 12
   eco: routed         slow setup   0.048 ns  u_crosstalk_filter.filtered_bottom[0]$_DFF_P_/D
   eco: finished_1     slow setup   0.051 ns  u_crosstalk_filter.filtered_bottom[14]$_DFF_P_/D
   eco: finished_1     fast hold    0.033 ns  u_calibration_table.g_bank[3].u_bank.u_macro/A_DIN[13]
   eco: cells added 0, removed 0, resized 687, moved 3
   eco: banned instances left 0

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 151 s
   PASS  slack        42 of 42 items passed, 164 s
   PASS  frozen       5 of 5 items passed, 320 s
   PASS  gatesim      18 of 18 items passed, 564 s
   PASS  drc          3 of 3 items passed, 1938 s
   figures: ... cell_area_um2=6.565e+05 power_mw=11.116 setup_slack_ns=0.14876 hold_slack_ns=0.02915
   SIGNOFF PASS dfe_partition_eco: 31 passed; not applicable: rebuilt, levels, record

The sign-off ran in the project folder, so ``lock`` was judged and passed.
``make flat-timing-eco`` on the k10 partition and the top of run e03 passed
with setup +0.051 ns and hold +0.033 ns, both inside partition 2.

6 Figures
=========

The ECO of k09 and the new one, both on the frozen partition of run u06:

==============================  ===============  ===============
Item                            k09              k10
==============================  ===============  ===============
ECO's own setup, slow (ns)      -0.189           +0.051
ECO's own hold, fast (ns)       +0.087           +0.033
Sign-off setup, slow (ns)       +0.174           +0.149
Sign-off hold, fast (ns)        +0.083           +0.029
Cells placed (no fill, decap)   44,640           44,449
Hold buffers (by name)          1,346            1,155
Standard-cell area (um2)        660,100          656,504
Utilization, own definition     58.9%            58.6%
==============================  ===============  ===============

The ECO's own figure now lies 0.10 ns under sign-off's in setup, which is
the extractor's difference of section 3 and errs on the safe side. Hold
ends at +0.029 ns against the ECO's own +0.033 ns, within the 0.012 ns of
section 3; with the lower margin and no padding, the ECO keeps less hold
slack than k09 did. As the
fourth attempt at the utilization, the change saved 3,596 um2 (0.3 points).
The smallest legal replacements of the banned cells add about 83,000 um2
to the frozen cells, which alone gives 59.4% (run k05), so the
specification's 52% stays missed inside the frozen outline.

7 Not run
=========

The correlation was measured on k09 and not again on k10.
