.. ===========================================================================
.. integration.rst : notes for the chip's top-level integration
.. ===========================================================================

=====================================
Tieke-DFE integration notes
=====================================

1 Hand-off
==========

The block is delivered as one hard macro, ``dfe_top``, which contains four
placed copies of the hardened partition ``dfe_partition``. The views below are
built by ``make handoff`` into ``build/handoff/``. None of them is kept in the
repository.

===================  =========================================================
View                 Content
===================  =========================================================
GDS                  ``dfe_top`` with the partitions and SRAMs merged
LEF                  abstract of ``dfe_top`` with its pins and obstructions
Liberty              timing views of ``dfe_top`` at the slow, typical and
                     fast corners
Netlist              Verilog netlists of ``dfe_top`` and ``dfe_partition``
SPEF                 parasitics of both levels at each corner
SDC                  the constraints of each level, one file per mode
===================  =========================================================

2 Supplies
==========

The block's supply pins are its TopMetal2 straps, which run over the whole
die. The chip grid must join them from above or at their ends. TopMetal2 is
owned by the block over its whole area, and TopMetal1 outside the partitions.
The static drop budget of 3% per rail is shared as 2.0% inside a partition and
1.0% in the block's top grid, so the chip's own grid must deliver the supply to
the block's straps with no further drop allowance from the block.

3 Keep-out
==========

The north-east corner of the block, 20% of its width by 25% of its height, is
reserved for the chip's process monitor and its sense lines to the pad ring.
It contains no cells or macros and no signal routing of the block. Only the
block's supply straps cross it, so the chip may route the sense lines there on
any signal layer up to TopMetal1.

4 Clocks and resets
===================

``clk_core`` enters on the south edge and ``clk_link`` on the west edge. They
are asynchronous to each other. Both clocks must run while either reset pin is
low, each reset pin must stay low for at least 8 cycles of each clock, and at
power-up both reset pins must be low together. Either reset may then be
applied alone, with the results that the specification gives in its section
on resets.

5 Port timing
=============

The input stream comes from the abutting detector-link receiver, and the
output stream goes to the framer across the die. Each is budgeted 4.2 ns of
the period outside the block, counted from the mean clock arrival at the
block's port registers. The block's own clock insertion delay is given in its
Liberty views, and the chip's clock tree must balance the block's clock pins
against the receiver's and the framer's registers.

6 Test
======

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains 0 to 2 are in the top's core domain, chain 3 in its link domain, and
chains 4m + 4 to 4m + 7 in partition m. In shift mode ``scan_en`` and
``scan_mode`` are both high and both clocks run at 25 MHz. ``scan_mode``
bypasses the reset synchronizers, so the reset pins then act on the registers
directly.
