# Tieke-DFE

Tieke-DFE is the dual-layer decomposition front end of a spectral CT
acquisition processor, built in IHP SG13G2 for a 118 MHz core clock. It
corrects the pixel pairs of four detector modules of 512 channels and turns
each pair's two layer attenuations into two basis path lengths by bicubic
interpolation in a calibration table. The top level, `dfe_top`, holds four
copies of the hardened partition `dfe_partition`, each with five SRAMs.

<img src="runs/p10_partition_routed.png" width="300" alt="Routed partition: SRAM rows on the east side, pins on the west edge">

The picture shows the routed partition of run p10, on the frozen RTL. The
routed top of run t07 is in `runs/t07_top_routed.png`.

## 1 Targets and results

The design is not signed off yet. The table gives each target of the
specification against the latest measured figure, with the run and the commit
that it comes from. Sign-off figures come from the `signoff` command on the
routed layout; placed figures have ideal clocks and estimated wires.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, partition, every corner and mode | slack of at least 0 at 118 MHz | +0.848 ns (func, slow), sign-off | p10 | 10bf5ce |
| Hold, partition, every corner and mode | slack of at least 0 | +0.068 ns (fast), sign-off; setup +0.822 ns | p11 | 60b0aff |
| Setup, top, func | slack of at least 0 | +1.149 ns (slow), sign-off | t07 | 10bf5ce |
| Hold and removal, top, shift | slack of at least 0 | -1.462 ns hold, -0.845 ns removal: open | t07 | 10bf5ce |
| Throughput | at least 67.0 M pairs/s | 67.43 M pairs/s, RTL bench | p10 | 10bf5ce |
| Latency, FIFO read to output register | at most 42 core cycles | 38 cycles, RTL bench | p10 | 10bf5ce |
| Partition utilization | 52% | 53.0% routed: over, open | p11 | 60b0aff |
| Partition outline | 52% at 1.6:1 | 1,400.16 x 1,149.12 um | p10 | 10bf5ce |
| Die aspect | 1.6:1 | 1.600:1 (3,846.72 x 2,404.20 um) | t06 | cdac051 |
| Channels between partitions | at most 40 um | 39.90 um and 39.84 um, placed | t06 | cdac051 |
| North-east keep-out | no cell, macro or signal wire | clear, placed; routed not yet checked | t06 | cdac051 |
| DRC and LVS, partition | clean | 0 violations, LVS pass | p10 | 10bf5ce |
| DRC and LVS, top | clean | not run | | |
| Static IR drop | 2.0% partition, 1.0% top | 0.047% partition, fed at the top's strap crossings; top not run | p11 | 60b0aff |
| Hold buffers | under 10% of cell area | 2.9% partition | p11 | 60b0aff |
| Coverage, partition | 90% of lines and branches | 99.2% lines, 99.1% branches | p10 | 10bf5ce |
| Mutants, partition | 85% of all, 70% of control | 86.7% of all, 95.0% of control | p10 | 10bf5ce |
| Mutants, top | 85% of all, 70% of control | 83.3% of all (last CI run) | CI | cdac051 |
| Gate-level simulation | bench passes on the netlists | fails at the first clock edge in every run, before the first reset reaches the top's checks: open | p10 | 10bf5ce |
| Partition size | 18,000 cells planned (36,000 limit) | 32,134 cells synthesized | p10 | 10bf5ce |
| Top size | 10,000 cells planned (20,000 limit) | 19,805 cells synthesized | t07 | 10bf5ce |
| Kit-update reserve | plan section 10 | trial on the p09 layout: setup 0.615 to 0.294 ns at the slow corner, 10,411 banned instances; record not yet written | p09 | 10bf5ce |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF OPEN (gatesim, record pending); top not run whole | p11 | 60b0aff |

The RTL is frozen at commit f5b2b0b (specification, section 11). Later
changes are listed with their reasons in `runs/rtl-changes.rst`. Open items
stand in `signoff/pending`, a row each.

## 2 Tests

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the model's self-test and the check that the committed
test cases match their generator, the testbench and mutants at both levels,
the partition's layout through placement with the project's checks on it,
the equivalence of the placed netlist and the RTL, and the early sign-off
checks of both levels. The partition is then finished, because the top's
synthesis reads its views, and the top is checked on its synthesized
netlist. It ends with a count of the steps that passed and
failed. `make signoff` builds every level to GDS, runs the whole sign-off
command and the project's checks on the routed layouts, and `make handoff`
collects the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in
`build/handoff/`.

## 3 Tools

The sign-off is the installed `signoff` command, configured in `signoff/`.
Only SIGNOFF PASS counts as signed off. The build also needs the synthesis,
layout, simulation and equivalence tools, OpenROAD-flow-scripts and the IHP
SG13G2 kit. `tools/README.rst` tells which tool runs each step, and with
which version.

## 4 Status

Closed so far:

- specification, reference model and generated test cases
- RTL of both levels, frozen, with the testbench passing on it at both levels
- constraints of both modes at both levels
- the partition routed to GDS on its outline, with clean DRC and LVS and
  every timing check of sign-off passing in both modes at every corner
- the top routed to GDS with no router violation, func timing passing
- equivalence of the partition's layout netlist and the RTL (sign-off)

Open:

- gate-level simulation fails at both netlist stages, because the top's
  RTL checks are active before the first synchronized reset
- the top's shift-mode hold and removal misses and its unbuffered inputs
- the whole sign-off of the top, its DRC, LVS and IR drop, and the flat
  timing across the hierarchy
- the scan-shift simulation and the four-state reset check of the project's
  own
- the mutant bar at the top, and the record of sign-off figures
- the ECO for the late kit update; a first trial on p09 measured the loss
  above, the script that writes the updated kit is not finished
