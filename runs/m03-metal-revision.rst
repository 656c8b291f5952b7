.. ===========================================================================
.. m03-metal-revision.rst : metal-only revision of the grade partition
.. ===========================================================================

=================================================
m03 Metal-only revision of the grade partition
=================================================

1 Run
=====

The revision was built by ``make partition_m8_metal`` at commit f7feb84,
four threads, on the routed grade partition with spare cells of branch
spares at 0a3ac1e (its ``build/partition_m8``, copied byte for byte). The
target synthesizes the patched RTL (``make revision-rtl``) with the
grade's synthesis on the updated kit, compares the result with the base
netlist, makes the edit, routes the changed nets, writes the GDS and the
views, and times the changed paths. The whole sign-off then ran as
``signoff run signoff/dfe_partition_m8_metal.toml -j 6 --record``. Run m01
and m02 are the multiplier counts, so the revision's records begin here.

2 Edit
======

The comparison of the reference with the base, register by register,
found exactly the registers that the specification's rule changes.

.. code-block:: text

   PASS  verdict              NOT-EQUIVALENT, 18 points differ
   PASS  revised_bits         every changed register holds bit 0 or 16 of a result
   PASS  every_entry          all 18 registers of bits 0 and 16 differ
   PASS  registers 18 changed registers, each fed by a clamp's bit 0 alone

Synthesis had placed the path-length clamp in the result output, so its
gates sit beside the interpolator for the second length and at the east
edge of the west column for the first. Each bit leaves the clamp as
NOR2(q17, NOR2(q[i], q16)) of the final-sum register. The layer listing
showed that an edit at the clamp's output would route again the second
length's bit-0 net, which runs on Metal5. The edit is therefore made at
the clamp's inputs: the outer NOR2 of bit 0 keeps its output net and takes
a new inner input, NAND2(NOT inner0, NOR2(q16, NOR4 of four NAND4 of
q[15:1])).

.. code-block:: text

   metal: clamp output   u_result_output._0052_    Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   metal: final_first: 0 of 15 inner nets and 13 of 16 register outputs on held layers
   metal: final_second: 0 of 15 inner nets and 9 of 16 register outputs on held layers
   metal: final_first  inner     taps would add about  4648 um of wire
   metal: final_first  register  taps would add about  1155 um of wire
   metal: final_second inner     taps would add about  3883 um of wire
   metal: final_second register  taps would add about  1363 um of wire

The first try tapped the clamp's inner nets with four NOR4 a field. Only
two NOR4 lie in each clamp cluster, so the others came from clusters 200 to
400 um away, 12,550 um of new wire, and the second length's bit 0 missed
setup at the slow corner by 1.863 ns (a NOR4 driving 0.181 pF took
2.25 ns). Tapping the register outputs with NAND4 takes every spare from
the two clamp clusters beside the registers. A tapped register output keeps
all its wires and vias, and only a branch from its driver is added.

The table lists the 16 spares used. Every other spare keeps its ties.

==================  ===============  ======  ========================================  ==================
Spare               Cell             Field   Function                                  Place (um)
==================  ===============  ======  ========================================  ==================
spare_00_nand4_4    sg13g2_nand4_1   first   register bits 1, 3, 5, 7                  (742.56, 689.85)
spare_00_nand4_3    sg13g2_nand4_1   first   register bits 4, 6, 8, 9                  (745.44, 689.85)
spare_00_nand4_1    sg13g2_nand4_1   first   register bits 10, 11, 12                  (767.04, 686.07)
spare_00_nand4_2    sg13g2_nand4_1   first   register bits 2, 13, 14, 15               (769.92, 686.07)
spare_00_nor4_1     sg13g2_nor4_2    first   bits 15 to 1 all set                      (757.44, 689.85)
spare_00_nor2_1     sg13g2_nor2_2    first   bit 16 and bits 15 to 1 not all set       (766.08, 682.29)
spare_00_inv_1      sg13g2_inv_2     first   bit 0 or 16 set                           (744.48, 682.29)
spare_00_nand2_0    sg13g2_nand2_2   first   inner input of bit 0                      (752.64, 678.51)
spare_01_nand4_3    sg13g2_nand4_1   second  register bits 5, 6, 11, 13                (948.96, 697.41)
spare_01_nand4_4    sg13g2_nand4_1   second  register bits 7, 8, 9, 10                 (943.20, 697.41)
spare_01_nand4_0    sg13g2_nand4_1   second  register bits 2, 12, 15                   (968.16, 693.63)
spare_01_nand4_1    sg13g2_nand4_1   second  register bits 1, 3, 4, 14                 (971.04, 693.63)
spare_01_nor4_1     sg13g2_nor4_2    second  bits 15 to 1 all set                      (956.16, 697.41)
spare_01_nor2_1     sg13g2_nor2_2    second  bit 16 and bits 15 to 1 not all set       (965.28, 693.63)
spare_01_inv_0      sg13g2_inv_2     second  bit 0 or 16 set                           (952.80, 693.63)
spare_01_nand2_0    sg13g2_nand2_2   second  inner input of bit 0                      (962.40, 693.63)
==================  ===============  ======  ========================================  ==================

Thirty nets were routed again whole: the 16 new nets between the spares
(``reserve_*``), the inner bit-0 nets ``u_result_output._0363_`` and
``u_result_output._0051_``, and the 12 tie nets ``spare_00_low_0`` to
``_5`` and ``spare_01_low_0`` to ``_5`` that lost inputs. The 32 register
outputs q[16:1] of both fields gained a branch each. A scratch session held
every other wire and via as fixed special wiring and routed these 62 nets
on Metal2 to Metal4 in about 3 s, with no violation.

.. code-block:: text

   metal: 62 nets routed, 2936 um of wire, 0 violations
   metal: masks re-made Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   PASS  antennas no net breaks an antenna rule

The script's line above lists the layers on which the new wiring has
shapes. The masks that the revision re-makes are six: Metal2 to Metal4 and
Via1 to Via3. The new Metal1 shapes lie within Metal1 shapes that the base
already holds, so the Metal1 mask does not change; run m11 shows this by an
XOR of the base and revised GDS. Metal5, Via4, TopMetal1 and TopVia1 are
those of the base. The picture
``runs/m03_partition_m8_metal_edit.png`` shows the spares used (green)
and the nets routed again whole (yellow) around both clamp clusters.

3 Sign-off
==========

The whole run passed. Its frozen check found no cell added, removed,
resized or moved, and every held layer unchanged.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 82 s
   PASS  frozen       10 of 10 items passed, 116 s
   PASS  slack        42 of 42 items passed, 157 s
   PASS  routing      6 of 6 items passed, 262 s
   PASS  lvs          11 of 11 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 794 s
   PASS  drc          3 of 3 items passed, 1021 s
   SIGNOFF PASS dfe_partition_m8_metal: 31 passed; not applicable: rebuilt, levels, record

The frozen figures were cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 62. ``--record`` wrote the configuration's
15 figures to ``runs/signoff.csv``. The grade's own routed checks were run
on the revised DEF (``make routed-floorplan-partition_m8
hold-buffers-partition_m8`` with ``GRADE_ROUTED_DEF`` set to it).

.. code-block:: text

   PASS  utilization          51.9% (target 52%): 655376 um2 of cells over 1261999 um2 of core less macros
   PASS  hold_area            2.28% (under 10%): 2055 hold cells, 14933 um2 of 655376 um2 of standard cells
   FAIL  spare_ties           66 found, first: spare_00_inv_1/Y is connected to reserve_first_set; ...

The spare check holds every spare to tied inputs and an open output, so
it counts the 16 spares that the revision uses as faults. The check must
take a spare whose output drives a net as used before it can judge a
revised layout. Every other item of the floorplan check passed.

4 Figures
=========

The first table gives the slack of the changed paths, every path through
the outer NOR2 of a bit 0, in ns (setup / hold), from the revision's own
timing (``make partition_m8_metal-timing``, one session a mode and corner,
on the parasitics of the views). The base is timed the same way.

==============  =================  =================  =================  =================
Mode, corner    first, base        first, revision    second, base       second, revision
==============  =================  =================  =================  =================
func, slow      4.566 / 1.267      3.767 / 1.571      3.295 / 1.655      2.345 / 1.489
func, typical   6.087 / 0.705      5.629 / 0.889      5.371 / 0.912      4.845 / 0.830
func, fast      6.904 / 0.404      6.632 / 0.518      6.479 / 0.517      6.164 / 0.468
shift, slow     36.092 / 1.267     35.293 / 1.571     34.821 / 1.655     33.871 / 1.489
shift, typical  37.613 / 0.705     37.155 / 0.889     36.897 / 0.912     36.371 / 0.830
shift, fast     38.430 / 0.404     38.158 / 0.518     38.005 / 0.517     37.690 / 0.468
==============  =================  =================  =================  =================

The layout as a whole compares as follows. Sign-off's figures of the base
come from the spares branch's own whole run on the same layout.

==============================  ===============  ===============
Item                            Base             Revision
==============================  ===============  ===============
Setup, func, slow (sign-off)    +0.639 ns        +0.638 ns
Hold, func, fast (sign-off)     +0.043 ns        +0.043 ns
Cells added, removed, moved     —                0, 0, 0
Nets rerouted                   —                62 (30 whole, 32 branches)
Wire length (m)                 1.690            1.692
Vias                            283,565          283,721
Static IR drop, VSS             0.043%           0.043%
Power, workload (mW)            11.42            11.43
Router and DRC violations       0                0
Sign-off verdict                —                PASS, 31 checks
==============================  ===============  ===============

5 Not done
==========

No changed path missed at any corner or mode, so no repair was made. The
timing step stops ``make partition_m8_metal`` on a negative slack, and a
miss would need a repair with spares that this run did not exercise. The
revised top and the flat timing across it are not part of this run.
