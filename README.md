# Tieke-DFE

Tieke-DFE is the dual-layer decomposition front end of a spectral CT
acquisition processor, built in IHP SG13G2 for a 118 MHz core clock. It
corrects the pixel pairs of four detector modules of 512 channels and turns
each pair's two layer attenuations into two basis path lengths by bicubic
interpolation in a calibration table. The top level, `dfe_top`, holds four
copies of the hardened partition `dfe_partition`, each with five SRAMs.

<img src="runs/p06_partition_placed.png" width="300" alt="Placed partition: SRAM rows on the east side, pins on the west edge">

The picture shows the placed partition of run p06, the last one drawn. Run p07
has since given the partition its outline for the 1.6:1 die.

## 1 Targets and results

The design is not signed off yet. The table gives each target of the
specification against the latest measured figure, with the run and the commit
that it comes from. Figures of a placed database have ideal clocks and wires
estimated from placement. CI stands for a run of `make ci` on a clean
checkout of that commit.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, slow corner, partition | 118 MHz (8.474 ns), 0.25 ns uncertainty, 5% OCV | WNS +0.777 ns, TNS 0, placed | p07 | cdac051 |
| Setup, slow corner, top | as above, link clock 96 MHz | WNS +1.067 ns, TNS 0, placed | t06 | cdac051 |
| Setup and hold, routed, both corners | slack of at least 0 | pending | | |
| Throughput | at least 61.4 M pairs/s (4 pairs in 7 cycles) | 67.45 M pairs/s, RTL | CI | cdac051 |
| Latency, FIFO to output register | at most 42 core cycles | 37 cycles, RTL | CI | cdac051 |
| Partition utilization | 52% | 48.5%, placed | p07 | cdac051 |
| Partition pins | west edge, southern 40% | 138 pins up to y = 446.9 um of 459.7 um | p07 | cdac051 |
| Die aspect | 1.6:1 | 1.600:1 (3846.72 x 2404.20 um) | t06 | cdac051 |
| Channels between partitions | at most 40 um | 39.90 um and 39.84 um | t06 | cdac051 |
| North-east keep-out | 20% x 25%, no cell, macro or signal wire | clear, blocked on every routing layer, placed | t06 | cdac051 |
| Static IR drop | 3% per rail (2.0% partition, 1.0% top) | pending | | |
| Hold buffers | under 10% of cell area | pending | | |
| Partition size | 18,000 cells planned | 35,454 cells, placed | p07 | cdac051 |
| Top size | 10,000 cells planned | 22,570 cells, placed | t06 | cdac051 |
| Mutants caught, partition | 85% of all, 70% of control | 83.3% of all, 95% of control | CI | cdac051 |
| Mutants caught, top | 85% of all, 70% of control | 80% of all, 80% of control | CI | cdac051 |
| Sign-off | SIGNOFF PASS at both levels | not run | | |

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
- RTL of both levels, with the testbench passing on it
- constraints of both modes at both levels
- floorplan, power grid, scan chains and placement of both levels, held to
  the floorplan and scan targets by `scripts/partition_floorplan.tcl` and
  `scripts/top_floorplan.tcl`
- equivalence of the placed partition netlist and the RTL

Open:

- clock trees, hold repair, routing, extraction and the IR-drop analysis of
  both levels, and with them every figure marked pending
- mutants below the bar at both levels, which need better tests
- port budgets in the top's sign-off configuration for ports that the limits
  name in one mode only
- the ECO for the late kit update, its sign-off and the hand-off from it
