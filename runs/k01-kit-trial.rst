.. ===========================================================================
.. k01-kit-trial.rst : kit update applied to the routed partition
.. ===========================================================================

=====================================
k01 Kit-update trial
=====================================

1 Cause
=======

The reserve that the frozen design keeps for the late kit update (0.2 ns of
setup slack on every path, 0.3 ns on the SRAM-output paths at the slow
corner, 52% utilization) was set before the update had been measured. The
update was therefore applied to the routed partition without any change to
its layout, first to run p09 (the first routed layout) and then to run p11
(the layout that the top now reads).

2 Method
========

``make kit-update`` writes the updated kit under ``build/kit_update`` and
checks it against the installed kit (``kit/check_kit.tcl``). The technology
LEF, the flow's layer RC and both copies of the OpenRCX rules differ from
the kit only in the capacitance of Metal1 to Metal5, which is 1.12 times the
kit's value, and the Liberty files of every corner lack the seven banned
cells. The check passed all 12 items, and failed as intended on a copy whose
first TopMetal1 table had been scaled as well (``kit_top_metal_scaled``).

.. code-block:: text

   PASS  lef                          10 values scaled by 1.12, every other line unchanged
   PASS  rules_signoff                838 values scaled by 1.12, every other line unchanged
   PASS  liberty_slow_1p08V_125C      7 banned cells removed, 77 cells unchanged
   FAIL  rules_signoff                line 1845 changed: '1.64 9.429268800000001e-5 1.1529056e-5 5.4878e-06' from '1.64 8.41899e-05 1.02938e-05 5.4878e-06'

Each layout was timed by sign-off (``slack``, ``electrical`` and ``clocks``)
twice, from copies of the partition's configuration outside the project.
The first copy is the kit as released. The second names the updated
technology LEF under ``[platform]`` and the updated rules under each
``[[corner]]``, and sign-off widens these rules to its slow and fast corners
as it does the kit's. Both copies keep the kit's cell Liberty, because the
frozen layout still holds the banned cells, whose timing is unchanged by the
update. The banned instances, the SRAM-output paths and the banned cells on
the worst paths were read by ``eco/banned_cells.tcl`` on sign-off's
slow-corner parasitics of each run.

3 Figures
=========

The first table gives sign-off's worst slack in ns of each mode and corner
(setup / hold) before and after the update.

=============  ===============  ===============  ===============  ===============
Mode, corner   p09 released     p09 updated      p11 released     p11 updated
=============  ===============  ===============  ===============  ===============
func, slow     0.615 / 0.241    0.294 / 0.258    0.822 / 0.366    0.678 / 0.383
func, typical  2.196 / 0.143    2.136 / 0.161    2.167 / 0.178    2.122 / 0.205
func, fast     2.828 / 0.059    2.809 / 0.079    2.808 / 0.068    2.784 / 0.080
shift, slow    22.762 / 0.241   22.630 / 0.258   22.735 / 0.366   22.655 / 0.383
shift, typical 23.922 / 0.143   23.862 / 0.161   23.893 / 0.178   23.848 / 0.205
shift, fast    24.554 / 0.059   24.535 / 0.079   24.534 / 0.068   24.510 / 0.080
=============  ===============  ===============  ===============  ===============

Hold improves slightly at every corner, since the heavier wires slow the
short paths. The clock tree's latency at the slow corner rose from 1.563 to
1.624 ns in p09 and from 1.487 to 1.541 ns in p11, and its skew by 8 to
10 ps. Every electrical and clock item still passed.

The worst paths changed as follows at the slow corner in functional mode.

==================================================  ========  ========  =======
Path                                                Released  Updated   Loss
==================================================  ========  ========  =======
p09, interpolator product to ``result_data[14]``    0.615     0.294     0.321
p09, worst SRAM output (bank 1 capture)             0.808     0.779     0.029
p11, bank 1 ``A_DOUT[22]`` to its capture register  0.822     > 0.771   < 0.051
p11, lane 3 operand weight to ``product[29]``       0.832     0.678     0.154
p11, worst SRAM output, own script                  0.809     0.768     0.041
==================================================  ========  ========  =======

The p09 path loses most because a single-drive buffer drives 157 fF of
wire there, so its slew and delay grow with the capacitance. In p11 the
SRAM outputs are captured next to the pins and lose at most 51 ps, while
the interpolator's multiplier paths lose up to 0.15 ns. The own script reads
p11's SRAM-output path 13 ps below sign-off's figure, which has no effect on
these conclusions.

The banned instances are listed below. Neither layout holds a delay cell,
because hold is repaired with buffers.

=========================  ======  ======
Cell                       p09     p11
=========================  ======  ======
``sg13g2_a22oi_1``         3,991   3,502
``sg13g2_o21ai_1``         3,727   3,145
``sg13g2_a21oi_1``         2,300   2,143
``sg13g2_a221oi_1``        393     336
delay cells (three)        0       0
Total                      10,411  9,126
=========================  ======  ======

In p11, 66 of the 400 worst paths at the slow corner hold banned cells,
up to 17 on one path. Each split cell among them adds a stage.

4 Reserve
=========

The capacitance alone costs up to 0.32 ns of setup at the slow corner on a
wire-dominated path (p09), 0.15 ns on the multiplier paths of p11 and at
most 0.05 ns on the SRAM-output paths. The replaced cells cost far more.
With the banned cells replaced and routed but no timing repair (run k02),
p11's worst setup slack at the slow corner fell from 0.822 to -0.138 ns, a
loss of about 1 ns on the crosstalk filter's and the multipliers' paths.
Timing repair on the updated kit then brought the worst slack back to
0.375 ns, 0.45 ns below the frozen layout's.

The reserve that the partition must keep at the slow corner is therefore
larger than the plan's, as listed below.

=============================  ==========================================
Item                           Reserve
=============================  ==========================================
Setup, every path              0.5 ns (plan: 0.2 ns)
Setup, SRAM-output paths       0.3 ns (unchanged, loss measured 0.05 ns)
Hold, fast corner              none beyond the flow's margin, since hold
                               improves by 12 to 20 ps
Utilization                    at most 53%, because the ECO adds 16% of
                               cell area (53.0% to 61.8% in p11)
=============================  ==========================================

p11 keeps 0.822 ns and meets this reserve. The top should keep the same
0.5 ns on its own paths. This figure for the top is an estimate, because
the update was not applied to the routed top, whose worst setup slack is
1.587 ns (run t09).

5 Not run
=========

Sign-off's other checks were not run on the trial copies, because the layout
is unchanged. The update was not applied to the routed top. The kit's Magic
extraction rules were not updated, because neither the flow nor sign-off
reads them.
