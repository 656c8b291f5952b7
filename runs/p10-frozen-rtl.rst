.. ===========================================================================
.. p10-frozen-rtl.rst : partition routed on the frozen RTL
.. ===========================================================================

====================================
p10: partition on the frozen RTL
====================================

The partition was built again from synthesis to GDS on the frozen RTL
(commit f5b2b0b) with the flow and outline of p09 unchanged, and its views
were written for the top, one corner a session. The register after the
interpolator's final sum removed p09's worst path (interpolator to the
result port registers, +0.615 ns at sign-off), and setup at the slow corner
rose to +0.848 ns.

The whole sign-off command was then run on it (``signoff run`` of the
partition's configuration, output in ``build/signoff/p10-full``). The figures
below are taken from its report.

=============================  ================================
Figure                         p10
=============================  ================================
Synthesized cells              32,134
Placed cells                   37,952
Cell area                      587,296 um2
Setup, func, slow              +0.848 ns
Hold, func, fast               +0.026 ns
Setup, shift, slow             +22.671 ns
Hold, shift, fast              +0.026 ns
Clock latency / skew           1.473 ns / 0.136 ns
Router violations, DRC         0, 0
LVS                            pass
Static IR drop                 0.056% (0.67 mV)
Power, workload                11.03 mW
Line / branch coverage         99.2% / 99.1%
Mutants, all / control         86.7% / 95.0%
=============================  ================================

Every check passed except three. ``structure`` failed on the unread
``scan_mode`` input, which is now listed under ``[[allow]]`` with its reason
(not yet run again). ``gatesim`` failed in every run at the first clock edge (4 ns), on
west_collector's credit assertion, with the synthesized and the routed
partition netlists alike. The gate-level runs start every register at a
random or all-ones value. The top's RTL checks are enabled by the
synchronized core reset, which itself starts high and falls only two edges
after the reset pin, so the check reads a random credit count before any
reset. The checks must start only after the first reset, and that is open.
``record`` failed because ``runs/signoff.csv`` has no row yet.

The drop of 0.056% comes from sign-off's default supply model, which feeds
the grid over all its top straps. The specification's 2.0% share is
therefore not yet judged against the real feed points of the top.

Excerpt of the run::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      0 of 18 items passed
    FAIL  structure    5 of 6 items passed
    SIGNOFF FAIL dfe_partition (not signed off): 27 passed; failed: gatesim, structure, record
