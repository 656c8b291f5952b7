.. ===========================================================================
.. c01-own-checks.rst : own checks on the routed partition and top
.. ===========================================================================

=============================================
c01 Own checks on the routed layouts
=============================================

1 Cause
=======

Sign-off does not measure the hold-cell area, the share of the static drop
taken by each level, or the floorplan targets on a routed layout. The own
checks were extended to the routed DEF of each level and run on the
partition's run p11 (``build/partition/final``, 17:41) and the top's run t10
(``build/top/final``, 18:43). The IR split read the ir reports of the whole
sign-off runs of those layouts.

2 Checks
========

The checks below were added or extended.

==============================  ==========================================
Target                          Check
==============================  ==========================================
``hold-buffers``                hold cells (named ``holdN`` by hold repair,
                                counted against the repair's reports in the
                                stage logs) under 10% of the standard-cell
                                area without fill, decap and tap cells
``ir-split``                    worst drop per rail at most 2.0% in the
                                partition and 1.0% in the top, and their sum
                                at most 3%
``routed-floorplan-top``        the top floorplan check on the routed DEF,
                                which now also proves that every routed net
                                of the database had its wires read
``routed-floorplan-partition``  the partition floorplan check, utilization
                                included, on the routed DEF
==============================  ==========================================

Sign-off already judges the drop of each level against its own limit
(``ir_drop_pct``), so the share items of ``ir-split`` repeat that limit and
only the sum is new. ``make checks`` now runs the hold and IR checks after
the floorplan checks, so the sign-off target runs them on the routed
layouts.

3 Results
=========

The figures are given in the following table.

==============================  ===========  ==========================  =======
Item                            Level        Figure                      Verdict
==============================  ===========  ==========================  =======
Hold cells                      partition    2,330 cells, 18,872 um2,    PASS
                                             3.18% of 594,178 um2
Hold cells                      top          30 cells, 218 um2, 0.04%    PASS
                                             of 611,598 um2
Drop on VDD                     partition    0.0465% (0.558 mV)          PASS
Drop on VDD                     top          0.1108% (1.330 mV)          PASS
Drop on VDD, sum                both         0.1573%                     PASS
Drop on VSS                     partition    0.0472% (0.566 mV)          PASS
Drop on VSS                     top          0.1058% (1.270 mV)          PASS
Drop on VSS, sum                both         0.1530%                     PASS
Utilization                     partition    53.0% (target 52%)          FAIL
Keep-out cells and macros       top          none                        PASS
Keep-out signal wires           top          none, 728,045 segments of   PASS
                                             26,022 nets read
Keep-out routing blockages      top          none on any layer           FAIL
Channel widths                  top          39.84 to 39.90 um           PASS
==============================  ===========  ==========================  =======

The hold check found 2,330 hold cells in the partition against 2,334 that
the repair reported inserting in three stages, and 30 of 30 in the top.
The partition's 53.0% (594,178 um2 of cells over 1,120,617 um2 of core less
the macros) equals sign-off's own cell and macro areas for p11, and lies
above the specification's 52%, so the reserve for the kit-update ECO is
smaller than planned.

.. code-block:: text

   FAIL  utilization          53.0% (target 52%): 594178 um2 of cells over 1120617 um2 of core less macros
   FAIL  keepout_blockages    0 um2 of the core without a placement blockage, routing open on Metal1, ..., TopMetal2

The top's routing blockages over the keep-out stand in every saved DEF up to
6_1_fill and are missing from 6_final, so the final stage drops them. The
router honoured them, since no signal wire lies in the keep-out, but the
handed-off layout no longer carries them.

4 Faults
========

Each new check was seen failing on a planted fault, in copies under
``build/checks/faults`` (``make fault-NAME``).

========================  ==================  =============================================
Fault                     Check               Failure
========================  ==================  =============================================
partition_hold_upsized    hold-buffers        ``hold_area`` 15.52%, every hold cell a buf_16
top_keepout_wire          routed-floorplan    ``keepout_wires``, one Metal3 segment on net
                          -top                ``_0001_``
ir_top_drop               ir-split            ``top_VDD`` 1.25% (15 mV)
========================  ==================  =============================================

A missing report was also seen to fail: on t09, whose parasitics did not
fit its layout, sign-off wrote no ir report for the top, and ``ir-split``
failed on ``inputs_top``.

5 Not run
=========

The three faults were not yet run through sign-off's own fault check, which
copies the project. ``ir_top_drop`` reads the default run folders
``build/signoff/dfe_partition`` and ``build/signoff/dfe_top``, which only
the sign-off target writes, so it can pass there only within that target.
