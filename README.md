# Tieke-DFE

Tieke-DFE is the dual-layer decomposition front end of a spectral CT
acquisition processor, built in IHP SG13G2 for a 118 MHz core clock. It
corrects the pixel pairs of four detector modules of 512 channels and turns
each pair's two layer attenuations into two basis path lengths by bicubic
interpolation in a calibration table. The top level, `dfe_top`, holds four
copies of the hardened partition `dfe_partition`, each with five SRAMs. It
comes in two grades. With six multipliers a partition it runs at
67.4 M pairs/s, is laid out on the kit as released and is taken to the late
kit release by ECO. With eight it runs at 94.4 M pairs/s, is built on the
updated kit with spare cells, and has a metal-only revision.

Release 1.5 (section 1) is the current release. The east merger now takes
the next result of each east partition ahead of its turn, and the
six-multiplier west collector keeps its next result in a stage register,
so that after a configuration packet or a stall of `out_ready` the block
keeps its rate and, once the results that waited have left, its latency
bound. The tops of both grades are new layouts, and the partitions are
those of releases 1.3 and 1.4. Earlier releases (section 3) build at their
tags.

<img src="runs/r09_top_m8_routed.png" width="480" alt="Routed base top of the eight-multiplier grade: four partitions, the west strip, the east column and the keep-out in the north-east corner">

The picture shows the routed base top of the eight-multiplier grade from
release run r09. The four partitions are hardened blocks, the west strip
lies beside the input pins, and the east column lies under the keep-out in
the north-east corner. The six-multiplier top has the same plan.

## 1 Release 1.5

Release 1.5 is built from commit dac3d53 (tag `v1.5` marks the release's
last commit; the commits after dac3d53 hold only tests, records, documents
and this README). It mends one fault of the RTL, listed with its reason in
`runs/rtl-changes.rst`.

The east merger takes results in release order, one a cycle at best, and
asked for a result of partition 1 or 3 only while that partition's code
stood at the head of the order. A partition offers its result in every
other cycle only, so once results waited behind the merger, after a packet
that followed an odd number of a view's pairs or after a stall of
`out_ready` of 3 cycles or more, each east port missed its turn once a
frame at 8 multipliers: 4 results in 6 cycles (78.7 M pairs/s) and 49 cycles
from release for the rest of the view. At 6 multipliers the three-beat
west collector took a result only in a cycle in which it could start it,
and after a stall of 5 cycles or more the block ran at 59 M pairs/s with up
to 72 cycles. The merger now keeps one entry for each of partitions 1 and 3,
which takes the partition's result as soon as it is offered, and the
three-beat collector keeps the next result in a stage register, as the
packed collector at 8 multipliers already did (specification, section
9.1). While results wait, the merger now carries 4 results in 6 cycles at
6 multipliers and in 4.8 at 8, more than the release rate, so the wait
drains. The latency without contention fell from 38 and 39 cycles to 37.

`make probe-packet-phase`, now in CI, runs 3,142 views at the link's full
rate: a packet after 0 to 40 pairs, and a stall of 1 to 30 cycles started
at every cycle of the view's first 42 or 60 cycles, at both multiplier
counts. Each view is judged on the latency from the release, on the rate of
its releases and results after the packet or stall, on the hold of
releases after a packet (at most 76 cycles) and on every pair's single
release and output. The RTL of release 1.4 fails 2,354 cases, and the
mended RTL passes all of them (run q02). A copy in which the merger takes an
east result only on its turn, and one in which the three-beat collector
never uses its stage register, fail it (`make fault-merger_in_turn
fault-west_stage_unused`, in CI).

After a stall the pairs released while the results that waited leave are
in contention, to which the specification's 42-cycle bound does not apply.
Section 9.1 of the specification bounds their latency at 67.5 - x / 7
cycles at 6 multipliers and 54 - x / 25 at 8 for a pair released x cycles
after `out_ready` rises, and 42 again from 180 and 300 cycles after the
rise. The probe holds every such pair to it; the worst were 57 and 49
cycles, and every pair released later took at most 37.

The entries change the top's netlist at both grades, so both tops are new
layouts: the six-multiplier top on the kit as released, with its kit-update
ECO made again by the same scripts, and the eight-multiplier base top with
its spare cells, from which revision A's top is made as before. The
partitions' netlists are unchanged.

Run r09 is `make -j 3 signoff` on a clean clone of 798150b placed beside
the specification's locked limits, with an empty build folder, with the
four tops' main figures renewed in `runs/signoff.csv`. Its first pass built
every level and signed off both six-multiplier partitions, and stopped at
the six-multiplier top, whose sign-off found that a planted fault of four
cycles no longer broke the latency bound of the faster top. Commit dac3d53
plants six, and the clone was pulled to it. Calling the graph again
re-merged two partitions' GDS files with a new date, so those two were
signed off again on the new files, and the rest of the graph ran with the
partitions' steps held (`runs/r09-release-1.5.rst`). From the start to the
last own check the run took about 100 minutes. The figures below come from
that run, the worst slack over every mode and corner.

| Configuration | Layout | Sign-off | Setup / hold (ns) | Release bars |
|---|---|---|---|---|
| `dfe_partition` | six-multiplier partition, as in release 1.4 | SIGNOFF PASS, 31 checks | +0.805 / +0.108 | SIGNOFF PASS, 31 checks |
| `dfe_top` | six-multiplier top, new layout | SIGNOFF PASS, 31 checks, figures renewed | +1.254 / +0.049 | SIGNOFF PASS, 32 checks |
| `dfe_partition_eco` | partition ECO, as in release 1.4 | SIGNOFF PASS, 32 checks | +0.149 / +0.029 | SIGNOFF PASS, 32 checks |
| `dfe_top_eco` | kit-update ECO of the new top | SIGNOFF PASS, 32 checks, figures renewed | +0.787 / +0.122 | SIGNOFF PASS, 33 checks |
| `dfe_partition_m8` | base partition with spares, as in release 1.4 | SIGNOFF PASS, 30 checks | +0.639 / +0.043 | **SIGNOFF FAIL**: mutants 83.3% against 85% |
| `dfe_top_m8` | base top with spares, new layout | SIGNOFF PASS, 31 checks, figures renewed | +1.184 / +0.060 | SIGNOFF PASS, 32 checks |
| `dfe_partition_m8_metal` | revision A partition, as in release 1.4 | SIGNOFF PASS, 32 checks | +0.638 / +0.043 | **SIGNOFF FAIL**: mutants 83.3% against 85% |
| `dfe_top_m8_metal` | revision A top, the new base top's DEF with revision A's partition | SIGNOFF PASS, 32 checks, figures renewed | +1.186 / +0.060 | SIGNOFF PASS, 33 checks |

Every level keeps its throughput (67.42 and 94.40 M pairs/s in the
workload run) and a bench latency of 38 cycles from the input transfer,
DRC and LVS are clean, and the static drop over both levels is at most
0.170% of VDD. The graph's own checks passed on all eight layouts
(`frozen-checks`, `eco-checks`, `grade-checks` 12 of 12, `metal-checks` 15
of 15), with the order FIFO probe passing on all four routed tops, apart
from the partition ECO's utilization, which stays open. The four
partitions' layouts equal release 1.4's (43 files byte for byte, the GDS by
`strmcmp`). The release bars passed at six configurations. Both grade
partitions miss the mutant bar with the same five survivors as in releases
1.1 to 1.4 (section 5).

The targets of the specification stand against the current levels in the
table below. Every figure comes from run r09 unless the row names another
run. Where a cell holds two figures, the first is the partition's and the
second the top's.

| Target | Specification | Six multipliers, kit as released | Six multipliers, ECO on the updated kit | Eight multipliers, base (revision A) |
|---|---|---|---|---|
| Setup, every mode and corner | slack of at least 0 at 118 MHz | +0.805 / +1.254 ns | +0.149 / +0.787 ns | +0.639 / +1.184 ns (+1.186) |
| Hold, every mode and corner | slack of at least 0 | +0.108 / +0.049 ns | +0.029 / +0.122 ns | +0.043 / +0.060 ns (+0.060) |
| Flat timing across the hierarchy | slack of at least 0 | setup +0.828, hold +0.062 ns | setup +0.051, hold +0.033 ns | setup +0.529, hold +0.015 ns (revision A +0.528, +0.015) |
| Throughput | at least 67.0 and 94.0 M pairs/s | 67.42 M pairs/s | 67.42 M pairs/s | 94.40 M pairs/s |
| Latency, FIFO read to output | at most 42 core cycles | 37 (`make latency-check`) | unchanged RTL | 37 (`make latency-check MULTIPLIERS=8`) |
| Latency and rate after a packet or an output stall | 42 cycles and the workload's rate; after a stall, the drain bound of the specification, section 9.1 | 3,142 of 3,142 cases at both grades (`make probe-packet-phase`, run q02) | unchanged RTL | the same at 8 |
| Link resets while `out_ready` is low | every released result output | 100 link resets on four streams, RTL and routed netlist (`make probe-order-fifo`) | the same on the routed netlist | the same at 8 |
| Checks in scan shift mode | none fires | none in 400 shift cycles, then a correct view (`make shift-mode`) | unchanged RTL | the same at 8 |
| Partition utilization | at most 52% | 51.9% | 58.6%, open (section 5) | 51.9% |
| Outlines | as locked | 1,400.16 x 1,149.12 and 3,846.72 x 2,404.20 um | identical to the frozen (`make eco-identity-partition eco-identity-top`) | 1,470.72 x 1,190.70 and 3,979.68 x 2,487.30 um (`make outline-m8`) |
| Die aspect, channels | 1.6:1, at most 40 um | 1.600:1, 39.90 and 39.84 um | unchanged | 1.600:1, 39.90 and 39.84 um |
| North-east keep-out | no cell, macro or signal wire | clear | clear | clear |
| DRC and LVS | clean | clean at both levels | clean at both levels | clean at both levels |
| Static IR drop | 2.0% partition, 1.0% top, 3% in all | 0.049% / 0.108% (sum 0.156%) | 0.053% / 0.117% (sum 0.170%) | 0.036% / 0.123% (sum 0.159%) |
| Hold buffers | under 10% of cell area | 2.85% / 0.16% | 1.39% / 1.52% | 2.28% / 0.17% |
| Global-route overflow | none | 0 edges (run u06) / 12 edges, open (section 5) | routed beside the frozen wiring | 0 edges (run g41) / 30 edges, open (section 5) |
| Spare cells | planned 4,900 um2 and 1.3% of the top's cell area (specification, section 17.3) | — | — | 4,848 um2, 0.74% / 7,292 um2, 1.06% (621 cells in 47 clusters) |
| Coverage, lines and branches | 90% | 99.5% / 99.5% partition, 99.1% / 97.8% top | the same | 99.5% / 99.5% partition, 99.1% / 97.9% top |
| Mutants, all and control | 85% and 70% | 93.3% / 100% partition, 90.0% / 85.0% top | the same | 90.0% / 100% partition (83.3% by its own bench alone, release bar missed), 90.0% / 85.0% top |
| Gate-level simulation | every run passes | 18 of 18 at both levels, sign-off, and every run four-state on both routed netlists | the same | the same |
| Scan shift | every chain shifts | 4 partition and 20 top chains (`make scan-shift`) | the same on the ECO netlists | 4 and 20 chains |
| Control state after reset | no unknown control output | known over 19,169 core cycles (`make xcheck`) | unchanged RTL | known over 18,185 core cycles |
| Power, workload | — | 10.19 / 51.70 mW | 11.12 / 55.89 mW | 11.43 / 58.80 mW |
| Size | 32,313, 19,800, 37,000 and 23,674 cells planned | 32,313 / 20,196 cells synthesized | 39,294 / 22,724 in the ECO's reference netlists | 37,059 / 24,198 cells synthesized |

## 2 Hand-off

`make handoff` builds the GDS, LEF, Liberty at three corners, netlist,
SPEF at three corners and stand-alone SDC of both modes of every handed-off
level into `build/handoff/`: both levels of the six-multiplier kit-update
ECO (`partition`, `top`), both levels of the eight-multiplier base
(`partition_m8`, `top_m8`, `make handoff-m8`) and both levels of its
metal-only revision (`partition_m8_metal`, `top_m8_metal`, `make
handoff-m8-metal`). Every handed-off top holds the fold and the merger's
entries. `doc/integration.rst` describes the views and the rules for the
chip. In run r09 `make handoff` built them all, and all 48 checks of
their twelve stand-alone SDC files passed.

## 3 Earlier releases

Each earlier release builds at its tag, and its run record gives its
figures in full. Every earlier release keeps the fault that release 1.5
mends: after a packet that follows an odd number of a view's pairs, or a
stall of `out_ready`, the merger can stay below the block's rate, with
more than 42 cycles of latency, for the rest of the view (run q02).
Releases 1.0.1 to 1.3 also keep both faults that release 1.4 mends, though
revision B of release 1.3 holds the fold: with `out_ready` low, a released
pair's result can be lost from the 24th link reset on, and the design's
checks stop a simulation of the RTL in shift mode. A chip built on their
views must keep to the limits of their own integration notes.

### 3.1 Release 1.0.1

Release 1.0.1 is built from commit 104d835 (tag `v1.0.1`). Run r03 was
`make -j 3 signoff` on a clean clone of it beside the locked limits. It
built both six-multiplier levels on the kit as released, took both to the
late kit release by ECO, and gave SIGNOFF PASS at all four
configurations: `dfe_partition` (31 checks), `dfe_top` (32), and the ECOs
`dfe_partition_eco` (32) and `dfe_top_eco` (33), and at their release bars
(`runs/r03-release.rst`). Its RTL was frozen at commit f5b2b0b. The frozen
top and partition are in `runs/r01_top_routed.png` and
`runs/r01_partition_routed.png`.

### 3.2 Release 1.1

Release 1.1 is built from commit 3d70bbe (tag `v1.1`). It adds the
eight-multiplier grade, in which each partition takes a pair every 5
cycles and the block 4 pairs in 5 cycles (94.4 M pairs/s). One RTL serves
both grades: the define `DFE_MULTIPLIERS`, set in
`designs/dfe_partition_m8.json` and `designs/dfe_top_m8.json`, gives the
default of `MULTIPLIERS`, and the grade's benches are wrappers in
`tb/grade/` that run the locked benches at 8 (specification, section 16).
The grade is built on the updated kit from synthesis on, with no ECO, and
is judged with the specification's locked limits of the grade. Run r05
gave SIGNOFF PASS at all six configurations, and the grade partition missed
the mutant bar at its release run (`runs/r05-release-1.1.rst`).

### 3.3 Release 1.2

Release 1.2 is built from commit e605147 (tag `v1.2`). The grade becomes
the production base, with spare cells in both levels made after global
placement by `flow/scripts/spare_cells.tcl` (specification, section 17.3),
and revision A, a metal-only revision of both grade levels, gives a path
length that would be 65,535 as 65,534 (specification, section 17.1). Its
RTL change is `eco/path_length_reserve.patch`, applied to a copy by `make
revision-rtl`, with the cases of `tests/cases/revision` (run n01). The
revised partition is rebuilt from 16 spares with only the changed nets
routed again, and re-makes six masks, Via1 to Via3 and Metal2 to Metal4
(runs m03, m11). Run r06 gave SIGNOFF PASS at all eight configurations
(`runs/r06-release-1.2.rst`).

### 3.4 Release 1.3

Release 1.3 is built from commit f891285 (tag `v1.3`). It adds revision B
of the grade top, a metal-only change that first carried the invalidate
fold, built from 8 spares of the west strip with 22 nets routed again and
six masks re-made (runs o02, m21). Run r07 gave SIGNOFF PASS at all nine
configurations (`runs/r07-release-1.3.rst`). The fold now stands in the RTL
(section 1), so revision B is no longer made, and its scripts run at
f891285.

### 3.5 Release 1.4

Release 1.4 is built from commit fe643af (tag `v1.4`). Every top holds the
pair dealer's invalidate fold, so that no number of link resets while
`out_ready` is low loses a released pair's result (run o03), and the
design's own checks are off in scan shift mode (run s02). Run r08 gave
SIGNOFF PASS at all eight configurations (`runs/r08-release-1.4.rst`). Its
tops keep the fault that release 1.5 mends: after a packet that follows an
odd number of a view's pairs, or a stall of `out_ready`, the merger can
stay below the block's rate, with up to 49 cycles of latency at
8 multipliers and 72 at 6, for the rest of the view (run q02).

## 4 Tests

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs three chains of steps side by side and ends with a count
of the steps that passed and failed.

- The first runs the model's self-test, the check that the committed test
  cases match their generator, the testbench at both levels and revision
  A's benches (`make bench-partition_m8_metal bench-top_m8_metal`). It then
  runs the order FIFO probe on the RTL at 6 and 8 multipliers with 100 link
  resets on the legal, reordered, paired and burst streams (`make
  probe-order-fifo`), its faults (`fault-fold_removed`, a copy without the
  fold, and `fault-order_fifo_depth`, the bench's own limit lowered), the
  fault of a fold of consecutive codes only, the invalidation run that
  compares the estimates and output words with and without the fold and its
  fault, and the four-state check's fault of the fold flag without its
  reset (run o03). It runs the shift-mode run at both multiplier counts and
  its fault (`make shift-mode fault-shift_output_bit`, run s02), the fault
  of the west collector's credit assertion (`make
  fault-stream_credit_extra`), the packet phase probe with its four faults
  (`make probe-packet-phase fault-packet_phase_bound fault-dealer_pace_long
  fault-merger_in_turn fault-west_stage_unused`, run q02), the latency
  check without contention and its fault (`make latency-uncontended
  fault-west_start_late`), and ends with the mutants of both levels.
- The second takes the partition's layout through placement with the
  project's checks and their faults, proves the placed netlist equal to the
  RTL, runs the early sign-off checks of both levels, finishes the partition
  for the views that the top's synthesis reads, and checks the top on its
  synthesized netlist. It then checks that the partition's supply feed
  points (`signoff/dfe_partition.power.toml`) are what their generator
  writes, with that check's fault, runs sign-off's coverage check at both
  levels, and runs the proofs of the grade partition's survivor 22 (`make
  prove-pair-spacing prove-sum-enable`) and of the top-level facts behind
  survivors 12, 15 and 32 (`make prove-neighbour-beat prove-reset-quiet
  prove-reset-length prove-no-relaunch`), each with its fault.
- The third writes the updated kit, runs the grade's benches, takes the
  grade partition through placement with its checks, placed equivalence and
  early check, checks its spare cells with their faults, finishes it for
  the grade top's synthesis and early check, builds revision A's partition
  by the metal-only ECO with the faults of the revision's own checks, and
  ends with the grade's mutants and coverage.

On a clean clone of commit 2bb1638, which holds every source and test of
release 1.5, `.ci/run` passed all 73 steps with an empty HOME in 872 s. An
earlier clean clone, of commit ab0c266, passed all 73 in 1,602 s at a lower
priority while the release bars of run r09 ran on the same machine.

`make signoff` builds every level from the sources to GDS, runs the whole
sign-off command on each, and runs the project's own checks on every routed
layout. Its steps form a graph, so `make -j 3 signoff` runs independent
ones side by side, and every layout step keeps its own thread count, so the
results do not depend on `-j`. It builds the six-multiplier partition and
top, takes both to the updated kit by ECO, and runs the own checks of
both (`frozen-checks`, `eco-checks`: floorplan, hold cells, IR split, scan
shift, four-state reset check, latency, flat timing, the four-state
gate-level runs of the top, the order FIFO probe on the routed top's
netlist and the identity of each ECO with its frozen layout). It then
builds the eight-multiplier base partition and top with their spare cells
and revision A of both, signs them off and runs their own checks (`make
grade-checks`, `make metal-checks`, with the same checks and the
revision's identity, mask and register checks). `make signoff
SIGNOFF_RECORD="CONFIG ..."` renews the named configurations' main figures
in `runs/signoff.csv`, which sign-off's `record` check reads, and is used
when a change moves a layout. `make release-verdicts` runs every
configuration against the release bars, and `make handoff` builds the
hand-off views (section 2). `make bench-grade MULTIPLIERS=8` runs the
partition testbench, every run of the top testbench and the latency check
at another multiplier count, and `make multipliers` synthesizes both levels
at 6 and 8 multipliers on the released and the updated kit.

## 5 Status

Closed:

- specification, reference model and generated test cases
- RTL of both levels at both grades, with the testbench passing at both
  levels and a partition testbench that drives the partition's bus directly
- constraints of both modes at both levels
- release 1.5 (section 1): the merger's entries and the three-beat
  collector's stage register in the RTL, new layouts of both tops, SIGNOFF
  PASS at all eight configurations with every own check passing but the
  open ones below, and the hand-off views of every handed-off level
- the latency and rate after a packet or a stall of `out_ready`: 3,142 of
  3,142 probe cases pass at both grades (run q02)
- the kit-update ECO of both six-multiplier levels, with the outline, pins
  and macro places identical to the frozen layouts and no banned instance,
  and the ECOs' own timing on the safe side of sign-off's
- the eight-multiplier grade at 94.40 M pairs/s, its spare cells and
  revision A, the metal-only revision of both grade levels
- the proofs of the top-level facts behind the grade partition's survivors
  15 and 32 and part of 12 (run f01)

Open:

- After a stall of `out_ready` the pairs released while the results that
  waited leave are in contention, and their latency exceeds 42 cycles: up
  to 57 at 6 multipliers and 49 at 8 in the probe, within the bound of the
  specification, section 9.1 (67.5 - x / 7 and 54 - x / 25 cycles for a
  pair released x cycles after the rise), and 42 again from 180 and 300
  cycles after the rise. The bound rests on the merger's rate while results
  wait (4 results in 6 and in 4.8 cycles), which is argued from the west
  stream's rate and measured only through the probe's 3,060 stall cases;
  it is not proved. Stalls longer than 30 cycles, several stalls or packets
  in a view, longer packets and packets to other partitions were not run,
  and the probe runs on the RTL only. The 76-cycle bound on a packet's hold
  of releases (section 6.3) is measured only for the probe's one-word
  packet (38 cycles) and rests on its derivation for the longest packets.
- The grade top's flat hold is +0.015 ns, on a scan-shift path at the fast
  corner (`scan_in[2]` to a scatter sum's scan input). The repair of hold
  after detailed routing read 0.055 ns there with its own extraction, above
  its margin of 0.05 ns, so it added nothing; the two extractions differ by
  about 0.04 ns on that end (run r09).
- The review of the merger's change (design review, section 6) read a
  first version with three west credits at 6 multipliers; the two credits
  kept rest on the arithmetic of the specification, section 16.4, and on
  the probe, not on that review.
- The grade partitions miss one release bar: counted with the design's own
  bench alone, their mutant score is 83.3% (25 of 30) against 85% (runs
  r05 to r09). No port of the top can show any of the five survivors
  (specification, section 16.7, run g31). Two are proved equivalent by the
  project's own proofs, which sign-off does not read. The reasons for the
  other three (the lost relaunch, `bus_ready` and `leakage_valid` not
  reset) rest on the top-level facts that `make prove-neighbour-beat`,
  `make prove-reset-quiet` and `make prove-reset-length` prove, and the
  partition's side of the first on `make prove-no-relaunch` (run f01).
  Not proved: the credit assumption of `prove-no-relaunch` (asserted in
  every simulation only) and the step by which `leakage_valid`'s one early
  cycle loads only data registers that the next pair overwrites, which
  rests on reading the RTL. The partition bench catches the first two, but
  it does not count at a release.
- The grade top's global route ends with 30 gcell edges over the adjusted
  capacity, by 32 tracks, each with free tracks, which the detailed router
  clears (0 violations); release 1.4's top gave 116 and the RTL before the
  fold 10 (runs g51, g52 and r09). Of the 32 entries of the congestion
  report, 28 lie in the west strip beside the channel's mouth, three in the
  horizontal channel and one in the east column. Synthesis maps the whole
  top afresh with each change of its RTL, and with the fold the west
  collector's staged results lay 300 um above its hold registers, so that
  about 70 packing nets crossed the strip's rows above the mouth (run g52).
  A wider strap window (72 edges, with the clock tree turned to inverters)
  and padding of the collector's cells (55 edges) were tried on release
  1.4's top and not adopted, and a hold margin of 0.15 ns left 523 edges
  (run r08). Revision A keeps the base top's wiring, so it has the same
  figure. The earlier attempts on this congestion are in runs g13 to g15.
- The six-multiplier top's global route ends with 12 gcell edges over the
  adjusted capacity (run r09; 11 in run r08 and 10 in run t15 on earlier
  RTL), each by one track and each with free tracks, which the detailed
  router clears. Five
  attempts (t12 to t16) cut it from 2,312 edges; the rest lies at the west
  edge beside the `in_data` pins and beside the east merger at the
  partitions' east pin edges.
- The partition ECO's utilization is 58.6% against the specification's
  52% inside the frozen outline. The smallest legal replacements of the
  9,121 banned cells add about 83,000 um2 to the frozen cells, which alone
  gives 59.4%. Four attempts at area recovery (runs k05 to k07, and k10
  with margins from the correlation with sign-off) won back what repair
  and hold buffers add, and the figure stays in `signoff/pending`.
- The grade top's spares are 1.06% of its standard-cell area against the
  planned 1.3% (621 cells in 47 clusters, run r09). Covering every cell of
  the top's units within 150 um takes 47 clusters. A shorter reach was not
  tried, since more cells in the west strip would load the channel's mouth,
  where the global route's overflow lies.
- The fold is covered by the probe, the invalidation run and the
  four-state check, not by the locked bench alone: of nine hand-made
  mutants of the fold, the grade's locked top bench kills five, the probe
  two (the flag never set, and a fold of consecutive codes only), the
  four-state check one (the flag without reset), and the flag reset to 1 is
  taken as equivalent by reading the RTL, not by proof (run o03). The
  probe's paired stream carries no restart marker, so it is not a legal
  stream, and the burst stream's pulses come from four seeds.
- The shift-mode run drives the RTL, which has no scan chains, so the
  chains themselves are shifted only on the routed netlists (`make
  scan-shift`). Capture, with `scan_en` low and `scan_mode` high, is not a
  mode of the specification and was not run (run s02).
- The bound on `in_ready` after a reset (specification, section 10.2) is
  derived from the handshake; simulations of the RTL, which has no
  metastability, reached 75.3 ns of its 94.5 ns.
- The frozen partition's timing views, which the frozen top's layout is
  built on, are written from the flow's own extraction, with every via at
  a tenth of the LEF's resistance and the typical capacitance at all three
  corners. Views written again with the LEF's values gave release 1.0.1's
  frozen top +1.168 ns of setup and +0.067 ns of hold in sign-off's `slack`
  check (run k10). That cross-check was not repeated on the frozen tops of
  releases 1.4 and 1.5, which sign-off times on the same views as release
  1.0.1's.
- Density and the SRAMs' insides are not checked by DRC; the SRAMs are
  black boxes there. The partition's views for the top and the SRAMs'
  timing models are the kit's and the flow's abstracts, so the top's
  timing through them is an estimate; flat timing across the hierarchy
  stands beside it.
- Mutant survivors that no test reaches: at the partition, `leakage_valid`
  not reset, and one mutant proved equivalent by `make prove-grid-sign`
  that sign-off still lists; at the top, a capture gate's inverted clock,
  `core_flush` not reset, a bank read enable in writes and, among the
  control mutants, two in the partition input's wait for a late neighbour
  beat, which the top never sends (specification, section 16.7). Run r08's
  draws at both grades leave the same kinds (`runs/v01-mutants.rst`). Run
  r09's draws at both tops add a control survivor, partition 0's
  `result_valid` stuck at 0 in the west collector's start term, which only
  costs partition 0's results one cycle in the stage register; the locked
  bench cannot see it within the 42-cycle bound, and `make
  latency-uncontended`, which holds the low-rate latency to its as-built
  figures, fails on it (`make fault-west_start_late`).

## 6 Tools

The sign-off is the installed `signoff` command, configured in `signoff/`,
and is a required tool. Only SIGNOFF PASS counts as signed off. The build
also needs the synthesis, layout, simulation and equivalence tools,
OpenROAD-flow-scripts and the IHP SG13G2 kit. `tools/README.rst` tells
which tool runs each step, and with which version.
