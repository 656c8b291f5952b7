.. ===========================================================================
.. m21-revision-b.rst : metal-only revision B of the grade top
.. ===========================================================================

======================================
m21 Revision B of the grade top
======================================

1 Place
=======

``make top_m8_metal_b-place`` listed both places of the invalidate fold on
the routed base top of run g51 at the slow corner, before the patch was
written. The lines of the dealer's place were:

.. code-block:: text

   code D, bit 0       u_pair_dealer._1179_             loads 1  Metal1 Metal2 Metal3        slack 3.827 ns
   code D, bit 1       u_pair_dealer._0337_             loads 1  Metal1 Metal2               slack 3.338 ns
   code D, bit 2       u_pair_dealer._0340_             loads 1  Metal1 Metal2 Metal3        slack 3.821 ns
   invalidate pulse    u_pair_dealer.invalidate_pending loads 4  Metal1 to Metal5      HELD  slack 1.782 ns
   middle of the taps (77.5, 1267.2): flip-flop spare_34_dfrbp_0 at (52.6, 1767.2), 525 um, cluster 39, 70 um

At the merger, bit 0 of the captured code drives 8 loads, the worst enable
slack of the 64 entry clock gates is 3.236 ns, and the nearest free spare
flip-flop is 800 um away. The dealer's place was chosen, since its code
nets carry one load each and no held layer, and the pulse, which carries
Metal5, can be tapped by a branch that keeps its wiring.

2 Reference
===========

``make top_m8_metal_b-synth`` synthesized the patched top with the grade
top's synthesis on revision A's partition views. The whole new netlist
differs from the base's in every unit, because synthesis draws the cells
anew on any change of the text. A trial sign-off ``equiv`` of the base's
routed netlist against it left 19 points undecided, all products of the
scatter estimator's second stage and one bit of the decoder's CRC:

.. code-block:: text

   undecided registers u_scatter_estimator.stage2_high[21]
   undecided registers u_stream_decoder.crc[5]

The reference therefore takes the dealer from that run and every other unit
from a run of the base's text with the same settings, which gave the base's
synthesized netlist byte for byte:

.. code-block:: text

   PASS  units     the base's text with revision A's partition views gives the base's synthesized netlist
   reference: 1561 cells of u_pair_dealer taken from the base, 1571 from the revision, 1393 internal nets

Against the base top, with the new flag cut into a port on both sides,
exactly two registers differ and no point is left undecided:

.. code-block:: text

   PASS  undecided            0 points undecided
   PASS  revised_bits         every changed register is one of bits 2 and 1 of the dealer's sequence code

3 Edit and route
================

``make top_m8_metal_b`` built the fold from the spares below, each the
nearest free spare of its function to the cells that it joins. The flag's
RESET_B moved from its tie to ``net43872``, a leaf of the core reset that
feeds ``east_sequence_code[0]``.

=====================  ================  ==========================
Spare                  Cell              Function
=====================  ================  ==========================
``spare_34_dfrbp_0``   sg13g2_dfrbp_1    flag ``invalidate_written``
``spare_30_nand2_0``   sg13g2_nand2_2    invalidate blocked
``spare_11_and2_0``    sg13g2_and2_2     bit 2 of the next code
``spare_39_and2_0``    sg13g2_and2_2     bit 1 of the next code
``spare_39_inv_0``     sg13g2_inv_2      bit 1 inverted
``spare_14_nand4_0``   sg13g2_nand4_1    not a view code
``spare_30_and2_0``    sg13g2_and2_2     flag held
``spare_34_or2_0``     sg13g2_or2_2      flag set or held
=====================  ================  ==========================

The tapped nets stay within the fanout limit (the pulse goes from 4 to 6
loads, the reset leaf from 3 to 4). The first two routing attempts found
pins shut in by held wiring, and the edit then passed over those cells:

.. code-block:: text

   metal: attempt 1, the router found no access to load_slew43177 spare_11_or2_0
   metal: attempt 2, the router found no access to load_slew41388
   metal: 22 nets routed, 3908 um of wire, 0 violations
   PASS  antennas no net breaks an antenna rule

Twenty nets were routed again whole and two (the pulse and the reset leaf)
gained a branch from their drivers. The GDS XOR with revision A's top,
which holds the same partition, names the masks that revision B re-makes:

.. code-block:: text

   PASS  masks         against revision A's top, revision B re-makes Metal2 (10/0), Via1 (19/0), Via2 (29/0), Metal3 (30/0), Via3 (49/0), Metal4 (50/0)

Metal1 does not change, although the router's list named it, because the
nets routed again whole kept the same Metal1 shapes.

.. image:: m21_top_m8_metal_b_edit.png
   :width: 200
   :alt: West strip of revision B with the spares used and the nets routed again highlighted

4 Changed paths
===============

``make top_m8_metal_b-timing`` timed the base and revision B alike, each
mode at each corner in a session of its own. The flag's paths do not exist
in the base. The table gives the functional mode.

=========================  ==========  ==========  ==========  ==========
Path, func                 Base slow   Rev. slow   Base fast   Rev. fast
=========================  ==========  ==========  ==========  ==========
Code bit 2, setup          +3.821      +2.521      +6.531      +6.108
Code bit 1, setup          +3.338      +2.584      +6.402      +6.177
Code bit 2, hold           +1.286      +1.567      +0.468      +0.532
Code bit 1, hold           +1.263      +1.388      +0.446      +0.463
Flag D, setup              none        +1.320      none        +5.772
Flag D, hold               none        +1.223      none        +0.421
=========================  ==========  ==========  ==========  ==========

The flag's D path runs from the invalidate pulse at y = 849 um to the flag
at y = 1,767 um, and is the longest of the change. Flat timing of revision
B's top with revision A's partition gave the same worst paths as revision
A's hierarchy (run m11):

==========================  ================  ================
Flat timing                 Revision A        Revision B
==========================  ================  ================
Setup, slow corner          +0.528 ns         +0.528 ns
Hold, slow corner           +0.204 ns         +0.204 ns
Setup, fast corner          +3.038 ns         +3.038 ns
Hold, fast corner           +0.014 ns         +0.014 ns
==========================  ================  ================

The worst hold path, ``scan_in[1]`` to ``u_east_merger.g_order[10].code[2]``,
lies in the merger and does not pass the change.

5 Sign-off
==========

The whole sign-off ran as ``signoff run signoff/dfe_top_m8_metal_b.toml -j
10`` in this build, after revision A's runs. The first run passed every
check but ``record``, which had no row, and the second, with ``--record``,
gave:

.. code-block:: text

   SIGNOFF PASS dfe_top_m8_metal_b: 32 passed; not applicable: rebuilt, record

Its frozen check, started from the base top's routed DEF, found 0 cells
added, removed, resized or moved and 22 nets routed again, with base
layers, ports, pins, pin order, outline, clock tree, Metal5, Via4,
TopMetal1, TopVia1, TopMetal2 and TopVia2 unchanged. Equivalence paired the
spare flip-flop with the reference's flag.

==========================  ================  ================
Figure                      Revision A (m11)  Revision B
==========================  ================  ================
Setup slack                 +0.657 ns         +0.657 ns
Hold slack                  +0.051 ns         +0.051 ns
IR drop                     0.139%            0.139%
Power, workload             58.92 mW          58.93 mW
Throughput                  94.41 M pairs/s   94.41 M pairs/s
Latency                     38 cycles         38 cycles
Mutants (run r06 for A)     90.0%             90.0%
==========================  ================  ================

6 Own checks
============

``make metal-b-checks`` passed all 14 checks, among them:

.. code-block:: text

   PASS  spare_flops   the spare flops in use are those of the edit: spare_34_dfrbp_0
   XCHECK PASS control state known over 18466 core cycles after reset
   GATESIM PASS every run on build/top_m8_metal_b/final/dfe_top.v build/partition_m8_metal/final/dfe_partition.v
   PASS  paired stream, 8 multipliers, 100 link resets

The scan trace reports ``spare_34_dfrbp_0`` by name as a flop without a
scan input in use, and the four-state check samples the flag (a copy with
the flag's reset removed fails it, the sign-off fault
``xcheck_fold_unreset``). The order FIFO probe ran on revision B's routed
netlist, and on the base top's netlist as its fault, which fails at link
resets 27, 24 and 34.

The faults of the spare-flop and mask checks are make targets of their
own (``make fault-metal_b_spare_flop_unlisted fault-metal_b_gds_shape``),
which the sign-off graph does not run. Run on this build, each failed its
item:

.. code-block:: text

   FAIL  spare_flops   the scan trace names 'spare_34_dfrbp_0' where the edit used ''
   FAIL  masks         revision B differs from revision A's top on held layers: TopMetal2

7 Rebuilt from a clean clone
============================

A clean clone of commit 90fff4e, with copies of the base and revision A
builds, ran ``make top_m8_metal_b`` in 57 s and gave the reference,
DEF, netlist, parasitics, abstract and Liberty of this build byte for
byte. Those copies held the base top's corner parasitics, which a clean
build writes only later, in the grade's own checks. The first release run
(from commit 00c9b24) therefore stopped at the base's changed-path timing,
and revision B now extracts the base's parasitics into its own folder
(commit f891285). A clean clone of f891285 with the same copies, less the
base top's parasitics, again gave the same layout and views.

8 Not run
=========

Sign-off's release bars were not run on this build; the release run gives
them. No changed path missed its timing, so the repair with spares was not
needed, and the timing target stops the build on any negative slack
instead. The kit's extra DRC rules are off, as in every grade
configuration.
