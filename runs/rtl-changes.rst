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

The changes are given in the table below, which lists each with its reason
and its effect on the synthesized netlist.

=====================  ==========================================  ==========================
Change                 Reason                                      Netlist
=====================  ==========================================  ==========================
Checks wait for the    Sign-off's gate-level runs failed at both   Partition netlist
first core reset       levels: every register starts at a random   unchanged (synthesized
                       or all-ones value there, so the RTL checks  before and after, byte
                       in the units that stay RTL read a random    for byte equal). Synthesis
                       count at the first clock edges, before the  warns that each new
                       synchronized reset has acted                ``checks_armed`` has a
                       (``west_collector`` credit check,           start value, which only
                       ``crosstalk_filter`` and                    the simulator uses
                       ``partition_input`` checks)
=====================  ==========================================  ==========================

Each of the 13 units with concurrent checks gained one ``checks_armed`` bit,
set on the first clock edge at which ``rst_core_n`` is low, and every check
is disabled until it is set. The RTL of the function itself is unchanged.
