# Tieke-DFE

Tieke-DFE is the dual-layer decomposition front end of a spectral CT
acquisition processor, built in IHP SG13G2 for a 118 MHz core clock. It
corrects the pixel pairs of four detector modules of 512 channels and turns
each pair's two layer attenuations into two basis path lengths by bicubic
interpolation in a calibration table. The top level, `dfe_top`, holds four
copies of the hardened partition `dfe_partition`, each with five SRAMs.
Release 1.0.1 (section 1) runs at 67.4 M pairs/s with six multipliers a
partition. Release 1.1 (section 3) adds a grade with eight, at
94.4 M pairs/s, and release 1.2 (section 3a) makes that grade the
production base, with spare cells and a first metal-only revision.
Revision B (section 3b) is a second metal-only revision of the grade top,
which keeps the east merger's release order from overflowing under link
resets, and release 1.3 (section 3c) holds it. Every release holds
release 1.0.1 unchanged.

<img src="runs/g51_top_m8_spares.png" width="480" alt="Routed base top of the eight-multiplier grade: four partitions, the west strip, the east column and the keep-out in the north-east corner">

The picture shows the routed production base top, the eight-multiplier
grade with its spare cells, from run g51, whose layout release run r06
rebuilt byte for byte. The four partitions are hardened blocks, the west
strip lies beside the input pins, and the east column lies under the
keep-out in the north-east corner. Revision B changes only wiring in the
west strip (`runs/m21_top_m8_metal_b_edit.png`). The released frozen top
and partition of release 1.0.1 are in `runs/r01_top_routed.png` and
`runs/r01_partition_routed.png`, from run r01.

## 1 Release 1.0.1

Release 1.0.1 is built from commit 104d835 (tag `v1.0.1` marks the
release's last commit; the commits after 104d835 hold only the record of
run r03 and this README). Run r03 is `make -j 3 signoff` on a clean clone
of 104d835 placed beside the specification's locked limits, so that
sign-off's `lock` check was judged, with no change pulled in during the
run. It built both levels from the RTL to GDS, took both to the late kit
release by ECO, and ran the whole sign-off command on all four
configurations:

| Configuration | Layout | Verdict (run r03) |
|---|---|---|
| `dfe_partition` | frozen partition | SIGNOFF PASS, 31 checks passed |
| `dfe_top` | frozen top | SIGNOFF PASS, 32 checks passed |
| `dfe_partition_eco` | partition on the updated kit | SIGNOFF PASS, 32 checks passed |
| `dfe_top_eco` | top on the updated kit | SIGNOFF PASS, 33 checks passed |

`lock` passed in each configuration. The layouts are byte for byte those
of release 1.0 for the frozen levels and of runs k10 and e03 for the ECOs.
Every own check of the project then passed on all four layouts (floorplan,
hold cells, IR split, scan shift, four-state reset check, latency, flat
timing, four-state gate-level runs and the identity of each ECO with its
frozen layout), except the partition ECO's utilization, which stands open
in `signoff/pending` (section 5) and which the graph reports as open.
The release bars (`signoff run --release`, the runs of
`make release-verdicts`, each started as its plain run ended) gave
SIGNOFF PASS for all four configurations. `make handoff` in the same clone built every view of both ECO
levels, and its 16 checks of the stand-alone SDC passed.
`doc/integration.rst` describes the views, and the run is recorded in
`runs/r03-release.rst`.

Against release 1.0 the frozen levels are unchanged. Both ECOs now end on
their routed layouts extracted as sign-off extracts them, with margins set
from the measured correlation with sign-off (`runs/k10-eco-correlation.rst`,
`runs/e03-top-eco-correlation.rst`), and their databases and the ECO
partition's views carry the technology LEF's via resistance. The
testbenches take their pair interval and throughput bound from the
multiplier count (`runs/b01-bench-grades.rst`), and both levels were
synthesized at 8 multipliers on the updated kit for the next grade
(`runs/m02-multipliers-updated-kit.rst`).

## 2 Targets and results

The table gives each target of the specification against the frozen design
on the released kit and against the ECO on the updated kit. Every figure
comes from run r03 on commit 104d835 unless the row names another
run. Sign-off figures come from the `signoff` command on the routed layout;
the project's own checks are named where they give the figure. Where a cell
holds two figures, the first is the partition's and the second the top's.

| Target | Specification | Frozen | ECO, updated kit |
|---|---|---|---|
| Setup, every mode and corner | slack of at least 0 at 118 MHz | +0.805 / +1.211 ns (func, slow) | +0.149 / +0.760 ns (func, slow) |
| Hold, every mode and corner | slack of at least 0 | +0.108 / +0.067 ns (fast) | +0.029 / +0.106 ns (fast) |
| Flat timing across the hierarchy, slow and fast, both modes | slack of at least 0 | setup +0.828, hold +0.084 ns (`make flat-timing`) | setup +0.051, hold +0.033 ns (`make flat-timing-eco`) |
| Throughput | at least 67.0 M pairs/s | 67.43 M pairs/s (testbench) | 67.43 M pairs/s |
| Throughput at 8 multipliers (next grade) | at least 94.0 M pairs/s | 67.43 M pairs/s on the release's RTL; the grade's RTL in section 3 | — |
| Latency, FIFO read to output | at most 42 core cycles | 38 (testbench), 39 from the FIFO read (`make latency-check`) | unchanged RTL |
| Partition utilization | at most 52% | 51.9% (`make routed-checks`) | 58.6%, open (section 5) |
| Outlines | 1,400.16 x 1,149.12 um and 3,846.72 x 2,404.20 um | as specified | identical to the frozen (`make eco-identity-partition eco-identity-top`) |
| Pins and macro places | as frozen | — | identical, 0 banned instances |
| Die aspect | 1.6:1 | 1.600:1 | 1.600:1 |
| Channels between partitions | at most 40 um | 39.90 and 39.84 um | unchanged |
| North-east keep-out | no cell, macro or signal wire | clear | clear |
| DRC and LVS | clean | 0 violations, LVS clean at both levels | 0 violations, LVS clean at both levels |
| Static IR drop | 2.0% partition, 1.0% top, 3% in all | 0.051% / 0.107% (sum 0.156%) | 0.053% / 0.117% (sum 0.170%, `make eco-checks`) |
| Hold buffers | under 10% of cell area | 2.85% / 0.13% | 1.39% / 1.90% |
| Global-route overflow | none | 0 edges / 10 edges, open (section 5) | routed beside the frozen wiring |
| Coverage | 90% of lines and branches | 99.5% / 99.6% partition, 99.1% / 97.8% top | 99.5% / 99.6% partition, 99.1% / 97.8% top |
| Mutants | 85% of all, 70% of control | 93.3% / 100% partition, 90.0% / 90.0% top | 93.3% / 100% partition, 90.0% / 90.0% top |
| Gate-level simulation | every run passes | 18 of 18 at both levels, sign-off | 18 of 18 at both levels, sign-off |
| Scan shift | every chain shifts | 4 partition and 20 top chains (`make scan-shift`) | the same on the ECO netlists |
| Control state after reset | no unknown control output | known over 19,721 core cycles (`make xcheck`) | unchanged RTL |
| Power, workload | — | 10.19 / 51.40 mW | 11.12 / 55.59 mW |
| Partition size | 32,313 cells planned (specification, section 11.1) | 32,313 cells synthesized | 39,294 in the ECO's reference netlist |
| Top size | 19,800 cells planned (specification, section 11.1) | 19,794 cells synthesized | 22,150 in the ECO's reference netlist |
| Kit-update cost | specification, section 15.2 | — | setup at the slow corner falls by 0.656 ns in the partition and 0.451 ns in the top, of which 0.163 ns at the top comes from the corrected partition views (run e03) |

The partition's cells and area per unit are given in the specification,
section 11.1. The function was not cut to reduce them.

The RTL is frozen at commit f5b2b0b (specification, section 11). Later
changes are listed with their reasons in `runs/rtl-changes.rst`. Open items
stand in `signoff/pending`, a row each.

## 3 Release 1.1: eight-multiplier grade

Release 1.1 adds a faster grade that sets `MULTIPLIERS` to 8, so that each
partition takes a pair every 5 cycles and the block 4 pairs in 5 cycles
(94.4 M pairs/s). Its ports, modes and reset sequence are those of release
1.0.1 (`doc/integration.rst`, section 12). One RTL serves both grades: the
define `DFE_MULTIPLIERS`, set in `designs/dfe_partition_m8.json` and
`designs/dfe_top_m8.json`, gives the default of the partition's and the
top's `MULTIPLIERS`, and the grade's benches are wrappers in `tb/grade/`
that run the locked benches at 8. At 8 the dealer paces each partition by
the pair interval, and the west collector packs the results of partitions
0 and 2 into 28-bit beats with three credits (specification, section 16;
`runs/b02-rate-at-eight.rst`). The grade is built on the updated kit from
synthesis on, with no ECO, in `build/partition_m8` and `build/top_m8`
(`make grade-partition grade-top`), and is judged by
`signoff/dfe_partition_m8.toml` and `signoff/dfe_top_m8.toml` with the
specification's locked limits of the grade, which hold its outlines as
goals. Its RTL is frozen at commit a9f3849 (specification, section 16.6).

Release 1.1 is built from commit 3d70bbe (tag `v1.1` marks the release's
last commit; the commits after 3d70bbe hold only the record of run r05,
the integration notes' figures and this README). Run r05 is `make -j 3
signoff` on a clean clone of 3d70bbe placed beside the specification's
locked limits, with an empty build folder. It rebuilt every level from the
sources and ran the whole sign-off command on all six configurations, then
each configuration against the release bars, then `make handoff`:

| Configuration | Layout | Verdict (run r05) | Release bars (run r05) |
|---|---|---|---|
| `dfe_partition` | release 1.0.1, frozen partition | SIGNOFF PASS, 31 checks | SIGNOFF PASS |
| `dfe_top` | release 1.0.1, frozen top | SIGNOFF PASS, 32 checks | SIGNOFF PASS |
| `dfe_partition_eco` | release 1.0.1, partition ECO | SIGNOFF PASS, 32 checks | SIGNOFF PASS |
| `dfe_top_eco` | release 1.0.1, top ECO | SIGNOFF PASS, 33 checks | SIGNOFF PASS |
| `dfe_partition_m8` | grade partition | SIGNOFF PASS, 30 checks | **SIGNOFF FAIL**: mutants 83.3% against 85% |
| `dfe_top_m8` | grade top | SIGNOFF PASS, 32 checks | SIGNOFF PASS |

**The grade partition is signed off but misses one release bar.** Counted
with the design's own bench alone, as a release counts it, it catches 25
of 30 mutants, one short of the bar of 26. No port of the top can show any
of its five survivors (specification, section 16.7): the lost relaunch and
`bus_ready` not reset are caught only by the partition bench, whose bus
leaves gaps that the top's dealer never leaves, `leakage_valid` not reset
acts only inside a core reset of at least 8 cycles, and the grid
locator's sign bit and the interpolator's row sum 2 enable are proved
equivalent by `make prove-grid-sign`, `make prove-pair-spacing` and `make
prove-sum-enable`, which sign-off does not read (run g31). The reasons
for the first three come from reading the RTL and were not proved. Every
other bar passed at both grade levels.

Every own check passed on all six layouts, except the released partition
ECO's utilization, which stays open (section 5). The released levels and
the grade partition rebuilt byte for byte as in run r04, and the grade top
as in run g15, so release 1.0.1 is unchanged within release 1.1. `make
handoff` built the views of both ECO levels and both grade levels and
passed all 32 checks of their stand-alone SDC (`runs/r05-release-1.1.rst`).

The table gives each target against the grade's figures. Every figure
comes from run r05 on commit 3d70bbe. Where a cell holds two figures, the
first is the partition's and the second the top's.

| Target | Specification | Grade at 8 multipliers, updated kit |
|---|---|---|
| Setup, every mode and corner | slack of at least 0 at 118 MHz | +0.831 / +0.970 ns (func, slow) |
| Hold, every mode and corner | slack of at least 0 | +0.089 / +0.063 ns (fast) |
| Flat timing across the hierarchy, slow and fast, both modes | slack of at least 0 | setup +0.807, hold +0.047 ns (`make grade-checks`) |
| Throughput | at least 94.0 M pairs/s | 94.41 M pairs/s (testbench, workload) |
| Latency, FIFO read to output | at most 42 core cycles | 38 (testbench), 38 from the FIFO read (`make latency-check MULTIPLIERS=8`) |
| Partition utilization | at most 52% | 51.5% (`make grade-checks`) |
| Outlines | at most 1,751,200 and 9,898,700 um2, fixed at the grade's RTL freeze | 1,470.72 x 1,190.70 um and 3,979.68 x 2,487.30 um (`goals`, `make outline-m8`) |
| Die aspect | 1.6:1 | 1.600:1 |
| Channels between partitions | at most 40 um | 39.90 and 39.84 um |
| North-east keep-out | no cell, macro or signal wire | clear, 795.94 x 621.82 um |
| Banned cells of the kit update | none | none (the updated kit's Liberty has none to map) |
| DRC and LVS | clean | 0 violations, LVS clean at both levels |
| Static IR drop | 2.0% partition, 1.0% top, 3% in all | 0.037% / 0.120% (sum 0.154%) |
| Hold buffers | under 10% of cell area | 2.35% / 0.52% |
| Global-route overflow | none | 0 edges (run g02) / 18 edges, open (run g15, section 5) |
| Coverage | 90% of lines and branches | 99.5% / 99.6% partition (99.2% / 99.1% by the top's bench alone), 99.1% / 97.9% top |
| Mutants | 85% of all, 70% of control | 90.0% / 100% partition (83.3% / 100% by the top's bench alone, release bar missed), 90.0% / 90.0% top |
| Gate-level simulation | every run passes | 18 of 18 at both levels, sign-off; 9 of 9 four-state runs on both routed netlists (`make grade-checks`) |
| Scan shift | every chain shifts | 4 partition and 20 top chains (`make grade-checks`) |
| Control state after reset | no unknown control output | known over 18,466 core cycles (`make grade-checks`) |
| Power, workload | — | 11.08 / 57.23 mW |
| Size | 37,000 and 23,674 cells planned (specification, section 16.6) | 37,059 / 23,674 cells synthesized (runs g01, g11) |

The pictures of the routed grade are `runs/g02_partition_m8_routed.png`
and `runs/g15_top_m8_routed.png`, whose layouts run r05 rebuilt unchanged.

## 3a Release 1.2: base with spare cells and metal-only revision

Release 1.2 is built from commit e605147 (tag `v1.2` marks the release's
last commit; the commits after e605147 hold only records, documents and
this README). The eight-multiplier grade is the production base from this
release on. Both grade levels carry spare cells, made after global
placement by `flow/scripts/spare_cells.tcl` (specification, section 17.3),
and the first change after the base is a metal-only revision: a path
length that would be 65,535 is given as 65,534, because the output framer
reads 0xFFFF as no data (specification, section 17.1; `doc/interface.rst`).
The revision's RTL change is `eco/path_length_reserve.patch`, applied to a
copy by `make revision-rtl`, and its cases are in `tests/cases/revision`
(run n01). `make partition_m8_metal` rebuilds the changed logic from 16
spares and routes only the changed nets, so the revision re-makes six
masks, Metal2 to Metal4 and Via1 to Via3 (the new Metal1 shapes lie inside
shapes the base holds), and keeps Metal1, Metal5, Via4, TopMetal1 and
TopVia1 (runs m03, m11). `make top_m8_metal` builds the revised top from
the base top with the revised partition merged (run m11). The base
replaces release 1.1's grade layouts, and tag `v1.1` still builds release
1.1.

Run r06 is `make -j 3 signoff` on a clean clone of e605147 placed beside
the specification's locked limits, with an empty build folder. In 132
minutes it built all eight levels from the sources and ran the whole
sign-off command on each, and every run gave SIGNOFF PASS. The figures
below come from that run, slow corner for setup and fast corner for hold.

| Configuration | Layout | Sign-off | Setup / hold (ns) | Release bars |
|---|---|---|---|---|
| `dfe_partition` | released partition | SIGNOFF PASS, 31 checks | +0.805 / +0.108 | SIGNOFF PASS |
| `dfe_top` | released top | SIGNOFF PASS, 32 checks | +1.211 / +0.067 | SIGNOFF PASS |
| `dfe_partition_eco` | released partition ECO | SIGNOFF PASS, 32 checks | +0.149 / +0.029 | SIGNOFF PASS |
| `dfe_top_eco` | released top ECO | SIGNOFF PASS, 33 checks | +0.760 / +0.106 | SIGNOFF PASS |
| `dfe_partition_m8` | base partition, 437 spares, 4,848 um2, 51.9% | SIGNOFF PASS, 30 checks | +0.639 / +0.043 | **SIGNOFF FAIL**: mutants 83.3% against 85% |
| `dfe_top_m8` | base top, 621 spares, 7,292 um2 (1.08%), overflow 10 edges | SIGNOFF PASS, 32 checks | +0.655 / +0.051 | SIGNOFF PASS |
| `dfe_partition_m8_metal` | revised partition: 0 cells added, removed, resized or moved, 62 nets rerouted | SIGNOFF PASS, 32 checks | +0.638 / +0.043 | **SIGNOFF FAIL**: mutants 83.3% against 85% |
| `dfe_top_m8_metal` | revised top, the base top's DEF with the revised partition | SIGNOFF PASS, 33 checks | +0.657 / +0.051 | SIGNOFF PASS |

Every grade level keeps 94.41 M pairs/s and a latency of 38 cycles, the
revised levels' drop is 0.175% of VDD over both levels, and DRC and LVS
are clean. The release bars passed at six configurations. Both grade
partitions miss the mutant bar with the same five survivors as in release
1.1 (section 5). The graph's own checks passed on all eight layouts
(`frozen-checks`, `eco-checks`, `grade-checks` 11 of 11 and
`metal-checks` 14 of 14), apart from the released partition ECO's
utilization, which stays open. `make handoff` built the views of the ECO,
grade and revised levels in 929 s, and all 48 checks of their twelve SDC
files passed. The released levels rebuilt byte for byte as in release
1.1 (GDS with their dates zeroed), so release 1.0.1 is unchanged, and the
grade's levels equal the builds of runs g41, g51, m03 and m11
(`runs/r06-release-1.2.rst`).

Open in release 1.2: both grade partitions' mutant bar, the top's spares
at 1.08% of its standard-cell area against the planned 1.3% (covering
every cell of the top's units within 150 um took 47 clusters, run g51), the
grade top's 10 overflow edges at global route, the released partition
ECO's utilization, and the east merger's order FIFO overflow under link
resets (run o01). Section 5 gives each.

## 3b Revision B of the grade top

Run o01 showed that with `out_ready` low every link reset writes an
invalidate code into the east merger's 64-entry release order behind the
waiting results, so the 27th link reset of a legal stream overwrites a
result's code and a released pair is never output (specification,
section 18.1). Revision B writes an invalidate code only when none has been
written since the last view code or the core reset, which holds the
release order to 43 entries at any number of link resets (section 18.3).
The RTL change is `eco/invalidate_fold.patch` of the dealer's
sequence-code choice, applied after revision A's patch to a copy of its
own by `make revision-b-rtl`. The place was chosen from a listing of both
candidate places on the routed base top (`make top_m8_metal_b-place`).

Revision B is a metal-only change of the base top, with revision A's
partition. `make top_m8_metal_b` builds the fold from 8 spares of the west
strip, with `spare_34_dfrbp_0` as the new flag, routes 22 nets on Metal1
to Metal4 with every other wire held, and re-makes six masks, Via1, Metal2,
Via2, Metal3, Via3 and Metal4 (run m21). Its reference netlist takes the
dealer from the patched top's synthesis and every other unit from the
base's, because a whole new synthesis draws every unit's cells anew and
left sign-off's equivalence undecided on 19 points (section 18.5). The
figures below come from run m21 on the development build, which release
run r07 rebuilt byte for byte.

| Figure | Revision A (m11) | Revision B (m21) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 33 checks | SIGNOFF PASS, 32 checks |
| Cells added, removed, resized, moved | 0 | 0 (22 nets rerouted) |
| Setup / hold slack | +0.657 / +0.051 ns | +0.657 / +0.051 ns |
| Flat setup / hold | +0.528 / +0.014 ns | +0.528 / +0.014 ns |
| Gated code bits, setup at the slow corner | +3.34 ns (base) | +2.52 ns |
| Link resets while `out_ready` is low | at most 23 | no limit |

The order FIFO probe passes on revision B's RTL (run o02) and routed
netlist (run m21) with 100 link resets on the legal stream, the reordered
stream and a stream that releases a pair before each of the first 40,
and a fold of consecutive invalidate codes only fails the last (run o02).
Revision B's own checks (`make metal-b-checks`) passed all 14.

## 3c Release 1.3: revision B

Release 1.3 is built from commit f891285 (tag `v1.3` marks the release's
last commit; the commits after f891285 hold only records, documents and
this README). It holds revision B of the grade top (section 3b) with its
hand-off views, beside every level of release 1.2. Releases 1.0.1 and 1.2
are unchanged, keep the order FIFO fault with the chip's limit of 23 link
resets, and their tags still build them.

Run r07 is `make -j 3 signoff` on a clean clone of f891285 placed beside
the specification's locked limits, with an empty build folder. In 135
minutes it built all nine levels from the sources and ran the whole
sign-off command on each, and every run gave SIGNOFF PASS. The figures
below come from that run, the worst slack over every mode and corner.

| Configuration | Layout | Sign-off | Setup / hold (ns) | Release bars |
|---|---|---|---|---|
| `dfe_partition` | released partition | SIGNOFF PASS, 31 checks | +0.805 / +0.108 | SIGNOFF PASS |
| `dfe_top` | released top | SIGNOFF PASS, 32 checks | +1.211 / +0.067 | SIGNOFF PASS |
| `dfe_partition_eco` | released partition ECO | SIGNOFF PASS, 32 checks | +0.149 / +0.029 | SIGNOFF PASS |
| `dfe_top_eco` | released top ECO | SIGNOFF PASS, 33 checks | +0.760 / +0.106 | SIGNOFF PASS |
| `dfe_partition_m8` | base partition with spares | SIGNOFF PASS, 30 checks | +0.639 / +0.043 | **SIGNOFF FAIL**: mutants 83.3% against 85% |
| `dfe_top_m8` | base top with spares | SIGNOFF PASS, 32 checks | +0.655 / +0.051 | SIGNOFF PASS |
| `dfe_partition_m8_metal` | revision A partition | SIGNOFF PASS, 32 checks | +0.638 / +0.043 | **SIGNOFF FAIL**: mutants 83.3% against 85% |
| `dfe_top_m8_metal` | revision A top | SIGNOFF PASS, 33 checks | +0.657 / +0.051 | SIGNOFF PASS |
| `dfe_top_m8_metal_b` | revision B top: 0 cells added, removed, resized or moved, 22 nets rerouted, six masks | SIGNOFF PASS, 33 checks | +0.657 / +0.051 | SIGNOFF PASS |

Revision B keeps 94.41 M pairs/s, a latency of 38 cycles, a drop of
0.139% of VDD at the top, and clean DRC and LVS. The release bars passed at
seven configurations; both grade partitions miss the mutant bar with the
same five survivors as in releases 1.1 and 1.2 (section 5). The graph's
own checks passed on all nine layouts (`grade-checks` 11 of 11,
`metal-checks` 14 of 14, `metal-b-checks` 14 of 14), apart from the
released partition ECO's utilization, which stays open. `make handoff`
built the views of every level, revision B's top included, in 17 minutes,
and all 56 checks of their fourteen SDC files passed. The released levels'
112 files and 8 GDS and the grade's base and revision A levels rebuilt byte
for byte as in release 1.2 (GDS equal by `strmcmp`), and revision B's
files equal the development build of run m21 (`runs/r07-release-1.3.rst`).

Open in release 1.3: both grade partitions' mutant bar, the top's spares
at 1.08% of its standard-cell area against the planned 1.3%, the grade
top's 10 overflow edges at global route, the released partition ECO's
utilization, and, in releases 1.0.1 and 1.2 and revision A only, the order
FIFO fault with its limit. Section 5 gives each.

## 4 Tests

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs three chains of steps side by side. The first runs the
model's self-test, the check that the committed test cases match their
generator, and the testbench and mutants at both levels. The second takes
the partition's layout through placement with the project's checks and
their faults on it, proves the placed netlist equal to the RTL and runs the
early sign-off checks of both levels. The partition is then finished,
because the top's synthesis reads its views, and the top is checked on its
synthesized netlist. The second chain ends with the check that the
partition's supply feed points (`signoff/dfe_partition.power.toml`) are
what their generator writes, that check's fault run, and sign-off's
coverage check at both levels. The third chain does the same for the
eight-multiplier grade: it writes the updated kit, runs the grade's
benches, takes the grade partition through placement with its checks,
placed equivalence and early check, finishes it for the grade top's
synthesis and early check, and ends with the grade's mutants and coverage.
The second chain also runs the proofs of the grade partition's survivor
22 (`make prove-pair-spacing prove-sum-enable`), the proofs of the
top-level facts behind survivors 12, 15 and 32 (`make
prove-neighbour-beat prove-reset-quiet prove-reset-length
prove-no-relaunch`) and their fault runs. The first chain runs the
revision's benches (`make bench-partition_m8_metal bench-top_m8_metal`),
and the third checks the grade partition's spare cells and builds the
revised partition by the metal-only ECO, each with its fault runs.
The first chain also runs revision B's checks (`make probe-order-fifo-b
fault-fold_consecutive fold-invalidation fault-fold_flag_kept
bench-top_m8_metal_b xcheck-m8-metal-b`, run o02): the order FIFO probe
on revision B's RTL with 100 link resets on three streams, the fault run
with a fold of consecutive invalidate codes only, the run that compares
the estimates of revision B with the grade's RTL under link resets and its
fault, the locked top bench on revision B and the four-state check of its
flag. `make probe-order-fifo` fails on the grade's RTL (section 5) and is
kept out of CI as a listed miss.
CI ends with a count of the steps that passed and failed. `.ci/run` on a
clean clone of commit c1a5ab2, which holds every build change of release
1.0.1, passed all 20 steps of the two chains of that time with an empty
HOME in 946 s. On a clean clone of commit ad2993f, which holds every build
change of the grade, it passed all 36 steps with an empty HOME in 961 s,
while `make signoff` ran on the same machine. On a clean clone of commit
3d70bbe, the commit of release 1.1, it passed all 40 steps with an empty
HOME in 1,095 s, while run r05 ran on the same machine. On a clean clone
of commit e0c0af9, which holds every build change of release 1.2, it
passed all 56 steps with an empty HOME in 963 s. On a clean clone of
commit f891285, the commit of release 1.3, it passed all 62 steps with an
empty HOME in 882 s, after run r07 had ended.

`make signoff` builds every level to GDS, runs the whole sign-off command on
each, takes both levels to the updated kit by ECO and runs the command on
each ECO, and then runs the project's own checks on all four routed
layouts: floorplan, hold cells, IR split, scan shift, four-state reset
check, latency, flat timing, the four-state gate-level runs of the top, and
the identity of each ECO with its frozen layout. Its steps form a graph, so
`make -j 3 signoff` runs the independent ones side by side.
It then builds the grade partition and the grade top on the updated kit,
runs the whole sign-off command on each, the partition first, and runs the
grade's own checks (`make grade-checks`: outlines, floorplan, hold cells,
IR split, scan shift, four-state reset check, latency, flat timing and the
four-state gate-level runs at 8). `make -j 3 signoff` on a clean clone of
commit 3d70bbe, beside the locked limits, gave SIGNOFF PASS for all six
configurations and passed every own check but the partition ECO's
utilization, which it reports as open, in 94 minutes (run r05).
`make -j 3 signoff` also builds the base with spare cells and the
metal-only revision of both grade levels, signs off both revised levels
after the grade's, and runs their own checks (`make metal-checks`). On a
clean clone of commit e605147 it gave SIGNOFF PASS for all eight
configurations in 132 minutes (run r06). `make release-verdicts` then runs
all eight configurations against the release bars. `make handoff` collects the GDS, LEF, Liberty, netlist, SPEF and SDC
of both ECO levels in `build/handoff/`, and of both levels of the
eight-multiplier grade through `make handoff-m8` (`doc/integration.rst`,
section 12), of both revised levels through `make handoff-m8-metal`
(section 13), and of revision B's top through `make handoff-m8-metal-b`
(section 14).
`make -j 3 signoff` also builds revision B's top after revision A's
(`make top_m8_metal_b`), signs it off as `dfe_top_m8_metal_b` and runs its
own checks (`make metal-b-checks`, run m21). On a clean clone of commit
f891285 it gave SIGNOFF PASS for all nine configurations in 135 minutes
(run r07), and `make release-verdicts` runs all nine against the release
bars.
`make bench-grade MULTIPLIERS=8` runs the partition testbench, every run
of the top testbench and the latency check at another multiplier count,
which the define `DFE_MULTIPLIERS` selects, and `make multipliers`
synthesizes both levels at 6 and 8 multipliers on the released and the
updated kit.

## 5 Status

Closed:

- specification, reference model and generated test cases
- RTL of both levels, frozen, with the testbench passing at both levels,
  and a partition testbench that drives the partition's bus directly
- constraints of both modes at both levels
- both frozen levels signed off (SIGNOFF PASS) with every own check passing
- both levels taken to the updated kit by ECO and signed off, with the
  outline, pins and macro places identical to the frozen layouts and no
  banned instance
- hand-off views of both ECO levels, with stand-alone SDC
  (`doc/integration.rst`)
- the ECOs' own timing against sign-off: the partition ECO's -0.189 ns of
  release 1.0 came from nets on the placement estimate and from the
  extractor's 2 to 6% more capacitance; both ECOs now end on the routed,
  extracted layout and their figures lie on the safe side of sign-off's
- testbenches that take the pair interval and the throughput bound from
  the multiplier count, and the 8-multiplier synthesis figures and
  outlines for the next grade
- release 1.1: the eight-multiplier grade at 94.41 M pairs/s, with its
  outlines in the locked limits, SIGNOFF PASS at both grade levels and
  every own check passing, the release bars passed by the grade top, and
  the hand-off views of both grade levels (section 3, run r05)
- release 1.2: spare cells in both grade levels, the metal-only revision
  of both, SIGNOFF PASS at all eight configurations, every own check
  passing but the open one below, the release bars passed by both grade
  tops, and the hand-off views of the revised levels (section 3a, run r06)
- the proofs of the top-level facts behind the grade partition's
  survivors 15 and 32 and part of 12 (run f01)
- revision B of the grade top: the order FIFO fault of releases 1.0.1 and
  1.2 removed by a metal-only change from 8 spares, the probe passing on
  its RTL and routed netlist, SIGNOFF PASS with its release bars, every own
  check passing, and its hand-off views (sections 3b and 3c, runs o02, m21
  and r07)

Open:

- The partition ECO's utilization is 58.6% against the specification's
  52% inside the frozen outline. The smallest legal replacements of the
  9,121 banned cells add about 83,000 um2 to the frozen cells, which alone
  gives 59.4%. Four attempts at area recovery (runs k05 to k07, and k10
  with margins from the correlation with sign-off) won back what repair
  and hold buffers add, and the figure stays in `signoff/pending`.
- The top's global route ends with 10 gcell edges over the adjusted
  capacity, each by one track and each with free tracks, which the
  detailed router clears (0 violations). Five attempts (t12 to t16) cut
  it from 2,312 edges; the rest lies beside the east merger at the
  partitions' east pin edges, and at the west edge beside the `in_data`
  pins (run t15). The partition's global route ends with none (u06).
- The grade partition misses one release bar: counted with the design's
  own bench alone, its mutant score is 83.3% (25 of 30) against 85% (runs
  r05, r06 and r07), and the revised partition's is the same (runs r06
  and r07). No port of the top can show any of its five survivors
  (specification, section 16.7, run g31). Two are proved equivalent by the
  project's own proofs, which sign-off does not read. The reasons for the
  other three (the lost relaunch, `bus_ready` and `leakage_valid` not
  reset) rest on the top-level facts that `make prove-neighbour-beat`,
  `make prove-reset-quiet` and `make prove-reset-length` prove, and the
  partition's side of the first on `make prove-no-relaunch` (run f01,
  specification section 16.7). Not proved: the credit assumption of
  `prove-no-relaunch` (asserted in every simulation only) and the step by
  which `leakage_valid`'s one early cycle loads only data registers that
  the next pair overwrites, which rests on reading the RTL. The partition
  bench catches the first two, but it does not count at a release.
- The top's spares are 1.08% of its standard-cell area against the
  planned 1.3% (run g51). Covering every cell of the top's units within
  150 um took 47 clusters. A shorter reach, about 59 clusters, was not
  tried, since more cells in the west strip would load the channel's
  mouth, where the global route's overflow lies.
- The east merger's order FIFO overflows under the specification's rules
  (run o01, `make probe-order-fifo`, a listed miss outside CI). Each link
  reset writes an invalidate code that leaves only from the FIFO's head,
  behind results that wait for `out_ready`, and the specification limits
  neither how long `out_ready` stays low nor how many link resets come in
  that time. With the partitions full the FIFO holds 38 of its 64 entries
  on a legal stream (41 in other word orders at 8 multipliers), so the
  27th link reset (the 24th at the least) writes into the full FIFO, the
  design's assertion fires, and one released pair fewer is output for each
  such write, against the specification, section 10.2. It holds at 6 and 8
  multipliers, in releases 1.0.1 and 1.2 and in revision A, whose RTL is
  unchanged; the integration notes (section 7) give those the chip's limit
  of 23 link resets while `out_ready` is low. Revision B (section 3b)
  removes it: the probe passes on its RTL and routed netlist (runs o02 and
  m21), and the limit does not apply to it.
- Revision B's fold is covered by the probe, the invalidation run and the
  four-state check, not by the locked bench alone: of nine hand-made
  mutants of the fold, the locked top bench kills five, the probe two
  (the flag never set, and a fold of consecutive codes only), the
  four-state check one (the flag without reset), and the flag reset to 1
  is taken as equivalent by reading the RTL, not by proof (run o02). A
  case in the revision's folder that kills the first two would also fail
  revision A, which shares the folder and keeps the fault. The probe's
  paired stream carries no restart marker, so it is not a legal stream.
  The changed-path timing has no repair step, because no changed path
  missed (run m21).
- The grade top's global route ends with 10 gcell edges on the base with
  spares (run g51; 18 before them, run g15) over the adjusted
  capacity, each by one track with free tracks, which the detailed router
  clears (0 violations). The packed west stream more than doubles the west
  collector, which crowds the west strip at the channel's mouth, where the
  strip's TopMetal1 straps also take tracks. Four attempts were made (the
  collector at 50% density, worse; the link pins at the link FIFO, from 373
  to 89 edges, adopted; a sparser strap grid in the strip, 70 edges at
  global route but a more crowded channel, not adopted; the strip's rails
  beside the mouth fed by one strap of each net, from 89 to 18 edges,
  adopted), so the figure stays in `signoff/pending` (runs g13 to g15).
- The frozen partition's timing views, which the frozen top's layout was
  built on, were written from the flow's own extraction, with every via at
  a tenth of the LEF's resistance and the typical capacitance at all three
  corners. Views written again with the LEF's values and the corner
  capacitance gave the frozen top +1.168 ns of setup and +0.067 ns of hold
  in sign-off's `slack` check (run k10), so the frozen top stays signed
  off; its release views are unchanged.
- Density and the SRAMs' insides are not checked by DRC; the SRAMs are
  black boxes there. The partition's views for the top and the SRAMs'
  timing models are the kit's and the flow's abstracts, so the top's
  timing through them is an estimate; flat timing across the hierarchy
  stands beside it.
- Mutant survivors that no test reaches: at the partition, `leakage_valid`
  not reset, and one mutant proved equivalent by `make prove-grid-sign`
  that sign-off still lists (the no-neighbour decode is now caught, run
  b01); at the top, the
  delayed-neighbour path (the partition bench counts at the partition
  only), a capture gate's inverted clock, `core_flush` not reset and a
  bank read enable in writes (`runs/v01-mutants.rst`).
  The grade's draws (run r05) leave the same kinds: at the partition the
  five survivors above; at the top a capture gate's inverted clock,
  `core_flush` not reset, a bank read enable in writes and, among the
  control mutants, two in the partition input's wait for a late neighbour
  beat, which the top never sends (specification, section 16.7).

## 6 Tools

The sign-off is the installed `signoff` command, configured in `signoff/`,
and is a required tool. Only SIGNOFF PASS counts as signed off. The build
also needs the synthesis, layout, simulation and equivalence tools,
OpenROAD-flow-scripts and the IHP SG13G2 kit. `tools/README.rst` tells
which tool runs each step, and with which version.
