.. ===========================================================================
.. x01-xcheck.rst : four-state check of control after reset
.. ===========================================================================

===================================
Control state after reset
===================================

1 Method
========

``make xcheck`` runs tests/xcheck/xcheck_tb.sv on the RTL of ``dfe_top``
in four states, with the kit's models for the clock gates and SRAMs and no
register initialized. The testbench holds both reset pins low together for
16 cycles of each clock (the power-up reset of the specification, section
10.2), releases them, and sends the first 6,000 words of the workload case
(tables, coefficients, view 0 and the start of view 1) with ``in_ready``
pacing the stream and ``out_ready`` high three cycles in four.

From the first falling edge after the pins rise, every falling edge of each
clock samples the signals below, and any unknown bit fails the run. The run
also fails if the traffic stops before its last word or no result leaves.

=====================  =======================================================
Unit                   Signals
=====================  =======================================================
ports                  ``in_ready``, ``out_valid``
each partition         ``bus_ready``, ``result_valid`` and the top's
                       ``bus_valid``, ``result_ready`` to it
link_fifo              ``ready_register``, write and read pointers and their
                       Gray codes, ``head_present``, ``fourth_present``
reset_control          stop, cleared and epoch flags of both sides,
                       ``core_flush``
stream_decoder         ``packet_valid``, ``packet_open``, ``received``
pair_dealer            ``mode``, ``pace``, both credits, head and tail valids,
                       ``next_valid``, crossing valids, sequence outputs,
                       ``write_index``, ``event_count``,
                       ``invalidate_pending``
west_collector         pointers, ``beat``, ``credit``
east_merger            capture valids, crossing readies, head and tail
                       valids, pending counts, pointers, ``west_complete``,
                       ``stream_credit``
scatter_estimator      ``mode``, ``add_valid``, ``invalidate_pending``,
                       ``report_held``, stage valids, ``sums_valid``,
                       ``pass_active``, ``zero_output``
output_stage           ``skid_valid``
=====================  =======================================================

2 Results
=========

Every sampled signal was known throughout:

.. code-block:: text

   6000 words in, 2470 results out, 19721 core and 16044 link samples after reset
   XCHECK PASS control state known over 19721 core cycles after reset

3 Fault plant
=============

tests/faults/xcheck_credits_unreset.patch forces the result credit counter
of partition 0 (``u_partition_input.credits``) to X until that partition's
reset input rises, which leaves it as a register without reset. The check
then fails three core cycles after the pins rise, and the stream stops:

.. code-block:: text

   322.0 ns core u_partition0 bus_ready, result_valid, result_ready, bus_valid unknown: x000
   XCHECK FAIL watchdog after 34 words
   ERROR: tests/xcheck/xcheck_tb.sv:294: XCHECK FAIL 42957 samples with unknown control state

The patch was applied to a copy of the project by hand, and the [[fault]]
entry of the top's sign-off configuration repeats it.

4 Not covered
=============

Data registers and the partitions' internal registers other than their
handshake ports are not sampled. Resets of one domain alone and scan mode
are not part of this run, and the data of the SRAMs stays unknown where the
workload has not written it.
