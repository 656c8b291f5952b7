.. ===========================================================================
.. rtl-changes.rst : RTL changes after the freeze
.. ===========================================================================

===================
RTL changes
===================

The RTL of both levels was frozen at commit f5b2b0b (partition latency 30
core cycles, ``MULTIPLIERS`` = 6, partition outline 1,400.16 x 1,149.12 um).
Every change after it is listed below with the report, review finding or
failing test that called for it.

No change has been made since the freeze.
