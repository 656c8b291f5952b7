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

Release 1.4 (section 1) is the current release. Every top now holds the
pair dealer's invalidate fold, so that no number of link resets while
`out_ready` is low loses a released pair's result, and the design's own
checks are off in scan shift mode. The tops of both grades are new
layouts, and the partitions are those of release 1.3. Earlier releases
(section 3) build at their tags.

<img src="runs/r08_top_m8_routed.png" width="480" alt="Routed base top of the eight-multiplier grade: four partitions, the west strip, the east column and the keep-out in the north-east corner">

The picture shows the routed base top of the eight-multiplier grade from
release run r08. The four partitions are hardened blocks, the west strip
lies beside the input pins, and the east column lies under the keep-out in
the north-east corner. The six-multiplier top has the same plan.

## 1 Release 1.4

Release 1.4 is built from commit fe643af (tag `v1.4` marks the release's
last commit; the commits after fe643af hold only records, documents and
this README). It mends two faults of the RTL, listed with their reasons in
`runs/rtl-changes.rst`.

- With `out_ready` low, every link reset wrote an invalidate code into the
  east merger's 64-entry release order, behind the results that wait for
  the output, so from the 24th link reset the order was written while full
  and a released pair's result was lost for each such write (runs o01 and
  o03). The dealer now writes an invalidate code only when none has been
  written since the last view code or the core reset, which holds the order
  to 43 entries at any number and spacing of link resets (specification,
  section 18). The order FIFO probe passes on the RTL at 6 and 8
  multipliers with 100 link resets on four streams, among them bursts of
  back-to-back pulses with no word between them, and on every routed top's
  netlist (`make probe-order-fifo`, in CI). A copy without the fold fails it
  on every stream, as the RTL of release 1.0.1 does (run o03).
- In scan shift mode every register of the RTL loads its functional input
  at each edge, and the design's checks, armed once at the first reset,
  stopped a simulation of the RTL within the first edges. Every check is now
  off while `scan_en` is high and on again after the next reset that clears
  its unit (run s02). `make shift-mode`, in CI, runs 400 shift cycles with
  the checks on and then a power-up reset and a whole view whose every word
  is checked. No synthesized netlist changed.

The fold changes the top's netlist at both grades, so both tops are new
layouts: the six-multiplier top on the kit as released, with its kit-update
ECO made again by the same scripts, and the eight-multiplier base top with
its spare cells, from which revision A's top is made as before. The
partitions' netlists are unchanged, and all four partition layouts
(released, ECO, base and revision A) equal release 1.3's, 46
files byte for byte and their GDS by `strmcmp`. Revision B, release 1.3's
metal-only change of the grade top that first carried the fold, is no
longer made. Its scripts (`mk/revision_b.mk`, `eco/metal_b_*`), patch
(`eco/invalidate_fold.patch`), design description and sign-off
configuration stay in the tree, outside the build and CI, and run at commit
f891285 (tag `v1.3`).

Run r08 is `make -j 3 signoff` on a clean clone of 337b299 placed beside the
specification's locked limits, with an empty build folder, with the four
tops' main figures renewed in `runs/signoff.csv` (`SIGNOFF_RECORD`), since
their layouts are new. In 103 minutes it built all eight levels from the
sources and signed off all but revision A's top, and then stopped in the
grade's own checks: the flat check read -0.0002 ns of hold on one port path
of the grade top, where sign-off had read +0.046 ns. Commit fe643af repairs
the ends that detailed routing takes below 0.05 ns of hold on the grade
top's routed wiring, and the same clone, pulled to it, built the grade top
and revision A's top again and signed them off, with the other six levels
standing from the first pass (`runs/r08-release-1.4.rst`). The second pass, from the pull to revision A's last own check, took 48 minutes. The
figures below come from that run, the worst slack over every mode and
corner.

| Configuration | Layout | Sign-off | Setup / hold (ns) | Release bars |
|---|---|---|---|---|
| `dfe_partition` | six-multiplier partition, as in release 1.3 | SIGNOFF PASS, 31 checks | +0.805 / +0.108 | SIGNOFF PASS |
| `dfe_top` | six-multiplier top, new layout | SIGNOFF PASS, 31 checks, figures renewed | +1.523 / +0.034 | SIGNOFF PASS, 32 checks |
| `dfe_partition_eco` | partition ECO, as in release 1.3 | SIGNOFF PASS, 32 checks | +0.149 / +0.029 | SIGNOFF PASS |
| `dfe_top_eco` | kit-update ECO of the new top | SIGNOFF PASS, 32 checks, figures renewed | +1.033 / +0.121 | SIGNOFF PASS, 33 checks |
| `dfe_partition_m8` | base partition with spares, as in release 1.3 | SIGNOFF PASS, 30 checks | +0.639 / +0.043 | **SIGNOFF FAIL**: mutants 83.3% against 85% |
| `dfe_top_m8` | base top with spares, new layout | SIGNOFF PASS, 31 checks, figures renewed | +1.229 / +0.097 | SIGNOFF PASS, 32 checks |
| `dfe_partition_m8_metal` | revision A partition, as in release 1.3 | SIGNOFF PASS, 32 checks | +0.638 / +0.043 | **SIGNOFF FAIL**: mutants 83.3% against 85% |
| `dfe_top_m8_metal` | revision A top, the new base top's DEF with revision A's partition | SIGNOFF PASS, 32 checks, figures renewed | +1.228 / +0.097 | SIGNOFF PASS, 33 checks |

Every level keeps its throughput (67.43 and 94.41 M pairs/s in the
workload run) and a bench latency of 38 cycles, DRC and LVS are clean, and
the static drop over both levels is at most 0.170% of VDD. The graph's own
checks passed on all eight layouts (`frozen-checks`, `eco-checks`,
`grade-checks` 12 of 12, `metal-checks` 15 of 15), with the order FIFO
probe passing on all four routed tops, apart from the partition ECO's
utilization, which stays open. The release bars passed at six
configurations. Both grade partitions miss the mutant bar with the same five
survivors as in releases 1.1 to 1.3 (section 5).

The targets of the specification stand against the current levels in the
table below. Every figure comes from run r08 unless the row names another
run. Where a cell holds two figures, the first is the partition's and the
second the top's.

| Target | Specification | Six multipliers, kit as released | Six multipliers, ECO on the updated kit | Eight multipliers, base (revision A) |
|---|---|---|---|---|
| Setup, every mode and corner | slack of at least 0 at 118 MHz | +0.805 / +1.523 ns | +0.149 / +1.033 ns | +0.639 / +1.229 ns (+1.228) |
| Hold, every mode and corner | slack of at least 0 | +0.108 / +0.034 ns | +0.029 / +0.121 ns | +0.043 / +0.097 ns (+0.097) |
| Flat timing across the hierarchy | slack of at least 0 | setup +0.828, hold +0.043 ns | setup +0.051, hold +0.033 ns | setup +0.529, hold +0.090 ns (revision A +0.528, +0.090) |
| Throughput | at least 67.0 and 94.0 M pairs/s | 67.43 M pairs/s | 67.43 M pairs/s | 94.41 M pairs/s |
| Latency, FIFO read to output | at most 42 core cycles | 39 (`make latency-check`) | unchanged RTL | 38 (`make latency-check MULTIPLIERS=8`), but 49 after a packet in the case of section 5 (run q01) |
| Link resets while `out_ready` is low | every released result output | 100 link resets on four streams, RTL and routed netlist (`make probe-order-fifo`) | the same on the routed netlist | the same at 8 |
| Checks in scan shift mode | none fires | none in 400 shift cycles, then a correct view (`make shift-mode`) | unchanged RTL | the same at 8 |
| Partition utilization | at most 52% | 51.9% | 58.6%, open (section 5) | 51.9% |
| Outlines | as locked | 1,400.16 x 1,149.12 and 3,846.72 x 2,404.20 um | identical to the frozen (`make eco-identity-partition eco-identity-top`) | 1,470.72 x 1,190.70 and 3,979.68 x 2,487.30 um (`make outline-m8`) |
| Die aspect, channels | 1.6:1, at most 40 um | 1.600:1, 39.90 and 39.84 um | unchanged | 1.600:1, 39.90 and 39.84 um |
| North-east keep-out | no cell, macro or signal wire | clear | clear | clear |
| DRC and LVS | clean | clean at both levels | clean at both levels | clean at both levels |
| Static IR drop | 2.0% partition, 1.0% top, 3% in all | 0.049% / 0.107% (sum 0.156%) | 0.053% / 0.117% (sum 0.170%) | 0.036% / 0.128% (sum 0.164%) |
| Hold buffers | under 10% of cell area | 2.85% / 0.21% | 1.39% / 1.75% | 2.28% / 0.36% |
| Global-route overflow | none | 0 edges (run u06) / 11 edges, open (section 5) | routed beside the frozen wiring | 0 edges (run g41) / 116 edges, open (section 5) |
| Spare cells | planned 4,900 um2 and 1.3% of the top's cell area (specification, section 17.3) | — | — | 4,848 um2, 0.74% / 7,441 um2, 1.10% (634 cells in 48 clusters) |
| Coverage, lines and branches | 90% | 99.5% / 99.5% partition, 99.1% / 97.7% top | the same | 99.5% / 99.5% partition, 99.1% / 97.8% top |
| Mutants, all and control | 85% and 70% | 93.3% / 100% partition, 90.0% / 90.0% top | the same | 90.0% / 100% partition (83.3% by its own bench alone, release bar missed), 90.0% / 90.0% top |
| Gate-level simulation | every run passes | 18 of 18 at both levels, sign-off, and every run four-state on both routed netlists | the same | the same |
| Scan shift | every chain shifts | 4 partition and 20 top chains (`make scan-shift`) | the same on the ECO netlists | 4 and 20 chains |
| Control state after reset | no unknown control output | known over 19,721 core cycles (`make xcheck`) | unchanged RTL | known over 18,466 core cycles |
| Power, workload | — | 10.19 / 51.24 mW | 11.12 / 55.42 mW | 11.42 / 58.90 mW |
| Size | 32,313, 19,800, 37,000 and 23,674 cells planned | 32,313 / 19,765 cells synthesized | 39,294 / 22,159 in the ECO's reference netlists | 37,059 / 23,956 cells synthesized |

## 2 Hand-off

`make handoff` builds the GDS, LEF, Liberty at three corners, netlist,
SPEF at three corners and stand-alone SDC of both modes of every handed-off
level into `build/handoff/`: both levels of the six-multiplier kit-update
ECO (`partition`, `top`), both levels of the eight-multiplier base
(`partition_m8`, `top_m8`, `make handoff-m8`) and both levels of its
metal-only revision (`partition_m8_metal`, `top_m8_metal`, `make
handoff-m8-metal`). Every handed-off top holds the fold. `doc/integration.rst`
describes the views and the rules for the chip. In run r08 `make handoff` built
them all, and `make handoff-m8 handoff-m8-metal` built the grade's and
revision A's again after commit fe643af. All 48 checks of their twelve
stand-alone SDC files passed.

## 3 Earlier releases

Each earlier release builds at its tag, and its run record gives its
figures in full. Releases 1.0.1 to 1.3 keep both faults that release 1.4
mends, though revision B of release 1.3 holds the fold: with `out_ready`
low, a released pair's result can be lost from the 24th link reset on, and
the design's checks stop a simulation of the RTL in shift mode. A chip built on their views must keep to the limits of their own
integration notes.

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
  its fault (`make shift-mode fault-shift_output_bit`, run s02), and ends
  with the mutants of both levels.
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

`make probe-packet-phase` (run q01) fails at 8 multipliers on the fault of
section 5 and is kept out of CI as a listed miss. On a clean clone of
commit 337b299 `.ci/run` passed all 65 steps with an empty HOME in 2,629 s,
while run r08 ran on the same machine, and on a clean clone of commit
bc3cc3b, which holds every change of release 1.4, in 775 s.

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
- release 1.4 (section 1): the invalidate fold and the checks' shift-mode
  rule in the RTL, new layouts of both tops, SIGNOFF PASS at all eight
  configurations with every own check passing but the open ones below, and
  the hand-off views of every handed-off level
- the kit-update ECO of both six-multiplier levels, with the outline, pins
  and macro places identical to the frozen layouts and no banned instance,
  and the ECOs' own timing on the safe side of sign-off's
- the eight-multiplier grade at 94.41 M pairs/s, its spare cells and
  revision A, the metal-only revision of both grade levels
- the proofs of the top-level facts behind the grade partition's survivors
  15 and 32 and part of 12 (run f01)

Open:

- At 8 multipliers a good configuration packet after an odd number of a
  view's pairs leaves partitions 1 and 3 offering their results in
  alternate cycles, and the east merger then loses a cycle on each for the
  rest of the view: a pair takes up to 49 cycles from its release to the
  output register against the specification's 42, and the pairs after the
  packet are released at 0.670 a core cycle (79.0 M pairs/s) against
  94.0 M pairs/s (run q01). An output stall of 3 cycles or more was seen to
  reach the same state. Even counts, and every case at 6 multipliers, pass.
  `make probe-packet-phase` fails on it and is kept out of CI as a listed
  miss, and `signoff/pending` lists it (`top_m8_packet_phase`). No check of
  the project ran a packet in mid-view at the full rate before, because the
  latency check's cases load their tables before the first view marker. The
  mechanism rests on reading the RTL and on cycle listings of two counts,
  and is not proved. It is a fault of the grade's RTL, not mended here.
- The grade partitions miss one release bar: counted with the design's own
  bench alone, their mutant score is 83.3% (25 of 30) against 85% (runs
  r05 to r08). No port of the top can show any of the five survivors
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
- The grade top's global route ends with 116 gcell edges over the
  adjusted capacity, by 131 tracks, each with free tracks, which the
  detailed router clears (0 violations); the RTL before the fold gave 10
  (runs g51 and g52). Synthesis maps the whole top afresh after the fold,
  and the west collector's staged results then lie 300 um above its hold
  registers, so about 70 packing nets cross the strip's rows above the
  channel's mouth (run g52). A wider strap window (72 edges, with the clock
  tree turned to inverters) and padding of the collector's cells (55 edges)
  were tried and not adopted, and a hold margin of 0.15 ns left 523 edges
  (run r08). Revision A keeps the base top's wiring, so it has the same
  figure. The earlier attempts on this congestion are in runs g13 to g15.
- The six-multiplier top's global route ends with 11 gcell edges over the
  adjusted capacity (10 on the RTL before the fold, run t15), each by one
  track and each with free tracks, which the detailed router clears. Five
  attempts (t12 to t16) cut it from 2,312 edges; the rest lies at the west
  edge beside the `in_data` pins and beside the east merger at the
  partitions' east pin edges.
- The partition ECO's utilization is 58.6% against the specification's
  52% inside the frozen outline. The smallest legal replacements of the
  9,121 banned cells add about 83,000 um2 to the frozen cells, which alone
  gives 59.4%. Four attempts at area recovery (runs k05 to k07, and k10
  with margins from the correlation with sign-off) won back what repair
  and hold buffers add, and the figure stays in `signoff/pending`.
- The grade top's spares are 1.10% of its standard-cell area against the
  planned 1.3% (634 cells in 48 clusters, run r08). Covering every cell of
  the top's units within 150 um takes 48 clusters. A shorter reach was not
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
  metastability, reached 75.3 ns of its 94.5 ns. The bound on a good
  packet's hold of releases (section 6.3) rests on the 42-cycle latency
  bound, which the open fault above breaks at 8 multipliers.
- The frozen partition's timing views, which the frozen top's layout is
  built on, are written from the flow's own extraction, with every via at
  a tenth of the LEF's resistance and the typical capacitance at all three
  corners. Views written again with the LEF's values gave release 1.0.1's
  frozen top +1.168 ns of setup and +0.067 ns of hold in sign-off's `slack`
  check (run k10). That cross-check was not repeated on release 1.4's
  frozen top, which sign-off times on the same views as release 1.0.1's.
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
  draws at both grades leave the same kinds (`runs/v01-mutants.rst`).

## 6 Tools

The sign-off is the installed `signoff` command, configured in `signoff/`,
and is a required tool. Only SIGNOFF PASS counts as signed off. The build
also needs the synthesis, layout, simulation and equivalence tools,
OpenROAD-flow-scripts and the IHP SG13G2 kit. `tools/README.rst` tells
which tool runs each step, and with which version.
