# Tieke-DFE

Tieke-DFE is the dual-layer decomposition front end of a spectral CT
acquisition processor, built in IHP SG13G2 for a 118 MHz core clock. It
corrects the pixel pairs of four detector modules of 512 channels and turns
each pair's two layer attenuations into two basis path lengths by bicubic
interpolation in a calibration table. The top level, `dfe_top`, holds four
copies of the hardened partition `dfe_partition`, each with five SRAMs.

<img src="runs/u02_partition_routed.png" width="300" alt="Routed partition: SRAM rows on the east side, pins on the west edge">

The picture shows the routed partition of run u02. The routed top of run
t11, with the four partitions as hardened blocks, is in
`runs/t11_top_routed.png`. Both layouts were built from commit 87aae44.

## 1 Targets and results

The partition is signed off: its whole sign-off run on layout u02 ended in
SIGNOFF PASS. The top is not signed off yet: its whole run on layout t11
ended in SIGNOFF OPEN, with sign-off's gate-level simulation open under a
tool row (section 4) and every other check passed. The table gives each
target of the specification against the latest measured figure, with the
run and the commit that it comes from.
Sign-off figures come from the `signoff` command on the routed layout;
the project's own checks are named where they give the figure.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, partition, every corner and mode | slack of at least 0 at 118 MHz | +0.805 ns (func, slow), sign-off | u02 | 87aae44 |
| Hold, partition, every corner and mode | slack of at least 0 | +0.097 ns (fast), sign-off | u02 | 87aae44 |
| Setup, top, every corner and mode | slack of at least 0 | +1.416 ns (func, slow), sign-off | t11 | 87aae44 |
| Hold, top, every corner and mode | slack of at least 0 | +0.038 ns (fast, both modes), sign-off | t11 | 87aae44 |
| Flat timing across the hierarchy | slack of at least 0 | setup +0.805 ns, hold +0.038 ns with sign-off's extraction (`make flat-timing`) | t11 | 87aae44 |
| Throughput | at least 67.0 M pairs/s | 67.43 M pairs/s, testbench | u02 | 87aae44 |
| Latency, FIFO read to output | at most 42 core cycles | 38 cycles (testbench), 39 from the FIFO read (`make latency-check`) | t11 | 87aae44 |
| Partition utilization | at most 52% | 51.9% routed (`make routed-checks`) | u02 | 87aae44 |
| Partition outline | 52% at 1.6:1 | 1,400.16 x 1,149.12 um | u02 | 87aae44 |
| Die aspect | 1.6:1 | 1.600:1 (3,846.72 x 2,404.20 um) | t11 | 87aae44 |
| Channels between partitions | at most 40 um | 39.90 um and 39.84 um | t11 | 87aae44 |
| North-east keep-out | no cell, macro or signal wire | clear, blockages in the hand-off DEF | t11 | 87aae44 |
| DRC and LVS | clean | 0 violations and LVS clean at both levels | u02, t11 | 87aae44 |
| Static IR drop | 2.0% partition, 1.0% top | 0.053% partition, 0.10% top | u02, t11 | 87aae44 |
| Hold buffers | under 10% of cell area | 2.77% partition, 0.27% top | u02, t11 | 87aae44 |
| Coverage | 90% of lines and branches | partition 99.2% / 99.1%, top 99.1% / 97.8% | u02, t11 | 87aae44 |
| Mutants | 85% of all, 70% of control | partition 86.7% / 95.0%, top 90.0% / 90.0% | u02, t11 | 87aae44 |
| Gate-level simulation, partition | every run passes | 18 of 18, sign-off | u02 | 87aae44 |
| Gate-level simulation, top | every run passes | sign-off open (tool row); 9 of 9 in four states on both netlists (`make gatesim-top`) | t11 | 87aae44 |
| Scan shift | every chain shifts | 4 partition and 20 top chains, 0 wrong bits (`make scan-shift`) | t11 | 87aae44 |
| Control state after reset | no unknown control output | pass over 19,721 core cycles (`make xcheck`) | t11 | 87aae44 |
| Partition size | 18,000 cells planned (36,000 limit) | 32,134 cells synthesized | u02 | 87aae44 |
| Top size | 10,000 cells planned (20,000 limit) | 19,804 cells synthesized | t11 | 87aae44 |
| Kit-update reserve | plan section 10 | p11: setup 0.822 to 0.678 ns with the frozen layout, 9,126 banned instances; ECO on u02: setup +0.401 ns, hold +0.156 ns, 0 banned, SIGNOFF OPEN (equiv undecided) | k01, k03 | 285d4df, 9f4aa0d |

The partition's synthesized cell count is 1.8 times the plan's estimate at
`MULTIPLIERS` = 6, the smallest setting (run m01). The function was not cut
to reduce it.

The RTL is frozen at commit f5b2b0b (specification, section 11). Later
changes are listed with their reasons in `runs/rtl-changes.rst`. Open items
stand in `signoff/pending`, a row each.

## 2 Tests

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs two chains of steps side by side. The first runs the
model's self-test, the check that the committed test cases match their
generator, and the testbench and mutants at both levels. The second takes
the partition's layout through placement with the project's checks and
their faults on it, proves the placed netlist equal to the RTL and runs the
early sign-off checks of both levels. The partition is then finished,
because the top's synthesis reads its views, and the top is checked on its
synthesized netlist. The second chain ends with the check that the
partition's supply feed points (`signoff/dfe_partition.power.toml`) are
what their generator writes, that check's fault run, and sign-off's
coverage check at both levels. CI ends with a count of the steps that
passed and failed.

The last whole run, on a clean checkout of commit 8024fda, passed the 16
steps that CI then had in 471 s, of which the mutants took 417 s and the
layout chain 133 s. The four steps added since took 0, 1, 38 and 46 s
(feed points, their fault, partition and top coverage) in a run of the
layout chain alone with three threads and three sign-off jobs, on commit
bc2d48d with the coverage steps added, where all 14 steps of that chain
passed in 278 s. They end the shorter chain, so the mutants still set the
total. No whole CI run has been made with them yet.

`make signoff` builds every level to GDS, runs the whole sign-off command on
each, and then the project's own checks on the routed layouts: floorplan,
hold cells, IR split, scan shift, four-state reset check, latency, flat
timing and the four-state gate-level runs of the top. `make handoff`
collects the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in
`build/handoff/`. `make signoff` on a clean clone of commit 8a65c5e rebuilt
both levels and ended in SIGNOFF PASS for the partition and SIGNOFF OPEN
(gatesim) for the top, with every own check passing. `make kit-update` writes the late kit release beside the
installed kit and checks it, and `make partition-eco` takes the routed
partition to it.

## 3 Tools

The sign-off is the installed `signoff` command, configured in `signoff/`,
and is a required tool. Only SIGNOFF PASS counts as signed off. The build
also needs the synthesis, layout, simulation and equivalence tools,
OpenROAD-flow-scripts and the IHP SG13G2 kit. `tools/README.rst` tells
which tool runs each step, and with which version.

## 4 Status

Closed:

- specification, reference model and generated test cases
- RTL of both levels, frozen, with the testbench passing at both levels
- constraints of both modes at both levels
- both levels routed to GDS on their outlines with DRC 0 and LVS clean,
  every timing check of sign-off passing in both modes at every corner, and
  flat timing across the hierarchy passing
- partition utilization 51.9%, within the 52% target (runs u01 and u02)
- scan chains of both levels shifting in simulation, and no unknown control
  state after reset in four states
- the kit-update script with its check, and the partition ECO to the
  updated kit (runs k01 and k02)

Open:

- Sign-off's gate-level runs of the top (`dfe_top:gatesim`, a tool row).
  They simulate each partition as its RTL in two states from random
  starts and act on an asynchronous reset only at its falling edge. Where
  the top's reset synchronizer starts at 0, the partitions' reset never
  falls, and registers whose clocks are gated off in reset keep their start
  values. The kit's flip-flops clear on the reset level, and every bench run
  passes in four states on both routed netlists (`make gatesim-top`), which
  stands in for the check.
- The top's global route ends with overflow on 2,267 gcell edges, which
  the detailed router clears (0 violations). The overflow lies in the west
  strip, under the TopMetal1 strap pairs whose via stacks close Metal2 to
  Metal5 beneath them. Three trials (t12 to t14) cut it to 243 edges at
  best, at the cost of a fast-corner hold of -0.00001 ns at the flow's end
  and a drop estimate of 0.60% against 0.19%, so t11 was kept.
- The ECO was applied to the partition only. The top's reserve for the kit
  update (0.5 ns) is an estimate. On u02 the ECO's sign-off is open on
  equiv (180 multiplier registers undecided against the RTL synthesized
  on the updated kit, a tool row; `make partition-eco-equivalence` proves
  the ECO equal to the signed-off partition), and its utilization is 60.6%.
- Density and the SRAMs' insides are not checked by DRC; the SRAMs are
  black boxes there.
- The checks of `link_fifo` are not armed by the first reset. RTL runs
  from random starts, which sign-off's partition-level gate-level runs make
  for the top's RTL, fired them at the first clock edge in 6 of 24 starts
  tried outside sign-off. Sign-off's own starts passed. The RTL is frozen,
  and no sign-off run has failed on them.
