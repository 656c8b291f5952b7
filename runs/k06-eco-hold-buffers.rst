.. ===========================================================================
.. k06-eco-hold-buffers.rst : frozen hold buffers repaired anew in the ECO
.. ===========================================================================

=====================================
k06 Frozen hold buffers in the ECO
=====================================

1 Cause
=======

After run k05 the ECO added no hold buffer, but the 2,216 hold buffers of
the frozen layout (16,154 um2, 2.8% of its cells) stayed as they were. The
flow placed them for the kit as released, with 0.15 ns of margin, while
the updated kit slows the short paths and the ECO now aims at 0.05 ns.
Utilization stood at 59.4%.

2 Change
========

The ECO takes out every hold buffer of its start layout (``hold`` followed
by a number) before the repair, marks the nets that each one joined for
routing, and repairs hold to 0.05 ns on the updated views. In this trial
the second round took out and repaired the first round's hold buffers too.

.. code-block:: text

   [INFO RSZ-0026] Removed 2216 buffers.
   [INFO RSZ-0046] Found 205 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1350 hold buffers.
   eco: cells added 8337, removed 2216, resized 9102, moved 4
   PASS  slack        42 of 42 items passed, 89 s
   figures: period_ns=8.474 setup_slack_ns=0.40006 hold_slack_ns=0.070808

3 Figures
=========

The layout is ``build/eco_trial/unhold``, timed by sign-off's ``slack``
alone, with utilization from the project's floorplan check.

==============================  ===============  ===============
Item                            k05              k06
==============================  ===============  ===============
Utilization                     59.4%            58.9%
Standard-cell area (um2)        665,154          660,387
Cells placed (no fill)          45,333           44,494
Hold buffers                    2,218            1,338
Hold buffer area (um2)          16,168           11,140
Setup, func, slow (ns)          +0.405           +0.400
Hold, func, fast (ns)           +0.131           +0.071
Hold, func, slow (ns)           +0.306           +0.244
==============================  ===============  ===============

Most of the removed delay had to come back. In the frozen layout 1,242 of
the 2,216 hold buffers form 145 chains into SRAM inputs, whose hold
requirement is 0.85 to 1.0 ns at the slow corner, and the other 974 form
592 chains elsewhere. The repair found 205 endpoints under 0.05 ns and
inserted 1,350 buffers, about as many as the SRAM chains alone hold. The
change saved 4,767 um2, and utilization stays 6.9 points over the target.
The second round's removal moved 1,048 buffers and rerouted 1,749 nets for
no further gain, so the kept script takes out the start layout's buffers in
the first round only.

4 Not run
=========

Only ``slack`` was run on this layout. The change was kept, and the whole
sign-off ran on the layout of run k07 (run k08).
