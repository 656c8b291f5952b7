.. ===========================================================================
.. flat-timing.rst : flat timing of the top and its partitions
.. ===========================================================================

===================================
Flat timing across the hierarchy
===================================

1 Method
========

``make flat-timing`` runs scripts/flat_timing.tcl in the layout tool, once
for each mode (func, shift) and corner (slow, fast). Each session links the
routed top (build/top/final/dfe_top.v) with the routed partition
(build/partition/final/dfe_partition.v), reads the top's parasitics and
then the partition's parasitics once under each of the four instances
(``read_spef -path``), and reads the top's constraints of the mode with
propagated clocks. A session fails on an unlinked cell, on any driver
without parasitics, on a clock or loop problem of the constraints, and on
negative setup or hold slack. The check of unconstrained endpoints is left
to sign-off, because the reset pins' bounded paths carry no input delay.

By default the parasitics are the flow's hand-off SPEF files, extracted
with the nominal rules at both corners. The run was repeated with
sign-off's extraction of each level at each corner (maximum RC at slow,
minimum at fast), passed as ``FLAT_TOP_SPEF`` and ``FLAT_PARTITION_SPEF``.
The fault plant flat_missing_spef deletes a copy of the partition's
parasitics, and the check then fails:

.. code-block:: text

   FAIL  inputs               build/ci/faults/flat_missing_spef.spef is missing

2 Results
=========

The table compares the flat figures of t11 (top) and u02 (partition) with
sign-off's figures of the top, which time the partitions by their Liberty
views, and with the partition's own sign-off. Every session linked 179,008
cells and annotated every net.

==============================  =============  =============  ==========  ===========
Figure (ns)                     Flat, nominal  Flat, corner   Top         Partition
                                SPEF           RC             sign-off    sign-off
==============================  =============  =============  ==========  ===========
Setup, func, slow               +0.840         +0.805         +1.416      +0.805
Hold, func, slow                +0.199         +0.213         +0.213      +0.283
Setup, func, fast               +3.069         +3.025         +3.062      +2.858
Hold, func, fast                +0.056         +0.038         +0.038      +0.097
Setup, shift, slow              +6.425         +6.350         +6.350      +22.715
Hold, shift, fast               +0.056         +0.038         +0.038      +0.097
==============================  =============  =============  ==========  ===========

The worst flat setup path lies inside a partition, from a calibration bank's
read data to its capture register (``u_partition0`` at corner RC), and equals
the partition's own sign-off. The worst flat hold path at both corners is a
link input into a FIFO word, which is the top's own worst path too. The
figures of t10 and p11 were +0.809 ns setup and +0.053 ns hold at corner RC.

3 Not covered
=============

The flat sessions read the top's constraints only. The partition's own
constraints hold no timing exception, and their case analysis on the scan
controls reaches the partitions from the top's ports, so nothing of them is
lost. The typical corner was not run, and the figures are reported for the
worst path of each kind only.
