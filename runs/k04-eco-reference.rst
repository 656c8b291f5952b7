.. ===========================================================================
.. k04-eco-reference.rst : reference netlist of the partition ECO
.. ===========================================================================

=====================================
k04 Reference netlist of the ECO
=====================================

1 Cause
=======

In run k03 sign-off's ``equiv`` compared the ECO netlist with the RTL
synthesized on the updated kit and left 180 of 4,119 registers undecided,
the product registers of the interpolator's multipliers. That synthesis
maps the multipliers to other cells than the frozen netlist, whose cells
the ECO keeps, so the proof had no internal points to match. An undecided
point fails ``equiv``, and the row in ``signoff/pending`` that called it a
fault of the tool did not hold.

2 Fix
=====

The reference is now the frozen synthesized netlist with every banned cell
rewritten as the ECO rewrites it. The replacement rules moved from the ECO
script into ``eco/replacements.tcl``, which the ECO and the generator
``eco/reference_netlist.tcl`` both read. The generator takes the output
pair of each two-pair cell from the ECO's pair table and gives the feed
gate and the net between the gates the ECO's names, so both netlists hold
the same structure wherever the ECO's repair left it. ``make
partition-eco-reference`` writes ``build/partition_eco/reference/dfe_partition.v``,
marked as generated in its first line, and ``make partition-eco`` calls it.
The configuration ``signoff/dfe_partition_eco.toml`` names it as
``files.synth``, and the updated-kit synthesis target was removed.

The ECO's DEF after the move of the rules is byte for byte the DEF of run
k03.

.. code-block:: text

   reference: replaced sg13g2_o21ai_1           3138
   reference: replaced sg13g2_a21oi_1           2168
   reference: replaced sg13g2_a22oi_1           3494
   reference: replaced sg13g2_a221oi_1           337
   reference: banned instances left 0
   PASS  equiv        6 of 6 items passed, 19 s
   PASS  rtl          7 of 7 items passed, 192 s
         note: not a full proof: 754 of 13334 compare points rest on 20000 random cycles

The frozen synthesized netlist holds 2,168 ``a21oi_1`` cells, against
2,113 in the routed layout, because the flow resized some of them.

3 Figures
=========

The table compares the two references of the same ECO layout (k03),
from ``signoff run ... --only equiv,rtl`` (``build/signoff/peco-equiv``).

==============================  =======================  =======================
Item                            Updated-kit synthesis    Rewritten frozen netlist
==============================  =======================  =======================
Cells in the reference          35,492                   39,103
Registers proved (equiv)        3,939 of 4,119           4,119 of 4,119
Macro inputs proved (equiv)     908 of 908               908 of 908
equiv                           open, 724 s              pass, 19 s
rtl                             pass, 347 s              pass, 192 s
==============================  =======================  =======================

4 Not run
=========

Only ``equiv`` and ``rtl`` were run on the reference in this run. The
reference is also the netlist that ``size`` and ``gatesim`` read, and both
ran in the whole sign-off of run k08.
