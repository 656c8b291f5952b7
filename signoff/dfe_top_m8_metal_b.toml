# ============================================================================
# dfe_top_m8_metal_b.toml : revision B of the grade top
# ============================================================================
include = "signoff/dfe_top_m8.limits.toml"
design  = "designs/dfe_top_m8_metal_b.json"
name    = "dfe_top_m8_metal_b"

# This configuration runs at commit f891285 (tag v1.3) only, whose RTL lacks
# the invalidate fold; the build no longer makes revision B.
#
# Revision B is a metal-only change of the base top (make top_m8_metal_b),
# built on the updated kit with revision A's partition. Its reference is the
# patched top synthesized on revision A's partition views.
[vars]
build     = "build/top_m8_metal_b"
partition = "build/partition_m8_metal/abstract"

[files]
synth = "$build/synth/dfe_top.v"
def   = "$build/final/dfe_top.def"
gds   = "$build/final/dfe_top.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The start is a copy of the routed base top's DEF. The fold is built from
# spare cells of the west strip, and only the nets whose pins changed are
# routed again, below Metal5.
[frozen]
start  = "$build/start.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "revision B builds the invalidate fold from spare cells beside the dealer's sequence code and routes only the nets whose pins changed, below Metal5"

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
# The build writes the updated kit to build/kit_update (make kit-update).
# Its Liberty no longer holds the banned cells, so none can be mapped.
[platform]
lef = ["build/kit_update/platform/ihp-sg13g2/lef/sg13g2_tech.lef",
       "build/kit_update/platform/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib  = ["build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx  = "build/kit_update/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib  = ["build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx  = "build/kit_update/openrcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib  = ["build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx  = "build/kit_update/openrcx/IHP_rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dfe_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfe_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# The specification budgets the streams in func and the scan ports in shift.
# The other mode of each keeps the same 4.2 ns, and the reset pins act on the
# registers directly in shift, as tester inputs.
[[timing.port]]
name     = ["scan_in"]
modes    = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name     = ["in_valid", "in_data", "out_ready"]
modes    = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name      = ["in_ready", "out_valid", "out_data"]
modes     = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name     = ["rst_core_n", "rst_link_n"]
modes    = ["shift"]
input_ns = [0.0, 12.0]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# The kit's extra rules are left out, as a release leaves them out above
# 10,000 cells, because on this 9.9 mm2 die they take over an hour.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Memories and the revised partition
# ----------------------------------------------------------------------------
# The revised partition's abstract and timing views are written from its
# routed database on the updated kit, each corner in a session of its own,
# and its pins equal the base's (make top_m8_metal-pins). Its own sign-off
# run is read for levels.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name   = "dfe_partition"
lef    = "$partition/dfe_partition.lef"
gds    = "build/partition_m8_metal/final/dfe_partition.gds"
lib    = { slow = "$partition/dfe_partition_slow.lib", typical = "$partition/dfe_partition_typ.lib", fast = "$partition/dfe_partition_fast.lib" }
report = "build/signoff/dfe_partition_m8_metal/report.json"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_link_fifo.write_gray", "u_link_fifo.read_gray"]
reason = "Gray pointers of the link FIFO, one bit changing in each step, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.link_epoch", "u_reset_control.link_cleared", "u_reset_control.link_stop",
          "u_reset_control.core_epoch", "u_reset_control.core_cleared", "u_reset_control.core_stop"]
reason = "status of the FIFO's combined reset handshake, each level held until the other side has answered it"

[[crossing]]
scheme = "qualified"
from   = ["u_link_fifo.g_entry[*].word"]
to     = ["u_link_fifo.head_word", "u_link_fifo.fourth_word"]
reason = "FIFO words, loaded by the core only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken through a two-stage synchronizer in both clock domains"

# In shift the scan bypass lets the reset pins act on the registers directly.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_link_n"]
modes  = ["shift"]
reason = "the tester drives the reset pins through the scan bypass and holds them steady while it shifts"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The chip's grid meets the top's TopMetal2 straps only at the die edges, so
# each strap is fed at its west end and, where it is not stopped by the
# north-east keep-out, at its east end. Edge feeds alone are the least
# favourable case, with the middle of a strap 2.0 mm from either feed.
# The straps are 10 um wide, VSS and then VDD 15 um apart, every 60 um, and
# the first VSS strap is centred at y = 5.31 um, so that a pair is centred
# in the horizontal channel (1,272.81 um). Each runs from the core's west
# edge (2.88 um) to its east edge (3,976.80 um), or, where it meets the
# keep-out (above y = 1,863.54 um), to the keep-out's west edge. Each feed
# point lies 5 um inside a die-edge end, at x = 7.88 or 3,971.80 um. That
# gives 31 straps of each net fed at both ends and 11 at the west end only.
[power]
sources.VDD = [
  ["TopMetal2", 7.88, 20.31], ["TopMetal2", 3971.80, 20.31], ["TopMetal2", 7.88, 80.31], ["TopMetal2", 3971.80, 80.31],
  ["TopMetal2", 7.88, 140.31], ["TopMetal2", 3971.80, 140.31], ["TopMetal2", 7.88, 200.31], ["TopMetal2", 3971.80, 200.31],
  ["TopMetal2", 7.88, 260.31], ["TopMetal2", 3971.80, 260.31], ["TopMetal2", 7.88, 320.31], ["TopMetal2", 3971.80, 320.31],
  ["TopMetal2", 7.88, 380.31], ["TopMetal2", 3971.80, 380.31], ["TopMetal2", 7.88, 440.31], ["TopMetal2", 3971.80, 440.31],
  ["TopMetal2", 7.88, 500.31], ["TopMetal2", 3971.80, 500.31], ["TopMetal2", 7.88, 560.31], ["TopMetal2", 3971.80, 560.31],
  ["TopMetal2", 7.88, 620.31], ["TopMetal2", 3971.80, 620.31], ["TopMetal2", 7.88, 680.31], ["TopMetal2", 3971.80, 680.31],
  ["TopMetal2", 7.88, 740.31], ["TopMetal2", 3971.80, 740.31], ["TopMetal2", 7.88, 800.31], ["TopMetal2", 3971.80, 800.31],
  ["TopMetal2", 7.88, 860.31], ["TopMetal2", 3971.80, 860.31], ["TopMetal2", 7.88, 920.31], ["TopMetal2", 3971.80, 920.31],
  ["TopMetal2", 7.88, 980.31], ["TopMetal2", 3971.80, 980.31], ["TopMetal2", 7.88, 1040.31], ["TopMetal2", 3971.80, 1040.31],
  ["TopMetal2", 7.88, 1100.31], ["TopMetal2", 3971.80, 1100.31], ["TopMetal2", 7.88, 1160.31], ["TopMetal2", 3971.80, 1160.31],
  ["TopMetal2", 7.88, 1220.31], ["TopMetal2", 3971.80, 1220.31], ["TopMetal2", 7.88, 1280.31], ["TopMetal2", 3971.80, 1280.31],
  ["TopMetal2", 7.88, 1340.31], ["TopMetal2", 3971.80, 1340.31], ["TopMetal2", 7.88, 1400.31], ["TopMetal2", 3971.80, 1400.31],
  ["TopMetal2", 7.88, 1460.31], ["TopMetal2", 3971.80, 1460.31], ["TopMetal2", 7.88, 1520.31], ["TopMetal2", 3971.80, 1520.31],
  ["TopMetal2", 7.88, 1580.31], ["TopMetal2", 3971.80, 1580.31], ["TopMetal2", 7.88, 1640.31], ["TopMetal2", 3971.80, 1640.31],
  ["TopMetal2", 7.88, 1700.31], ["TopMetal2", 3971.80, 1700.31], ["TopMetal2", 7.88, 1760.31], ["TopMetal2", 3971.80, 1760.31],
  ["TopMetal2", 7.88, 1820.31], ["TopMetal2", 3971.80, 1820.31], ["TopMetal2", 7.88, 1880.31], ["TopMetal2", 7.88, 1940.31],
  ["TopMetal2", 7.88, 2000.31], ["TopMetal2", 7.88, 2060.31], ["TopMetal2", 7.88, 2120.31], ["TopMetal2", 7.88, 2180.31],
  ["TopMetal2", 7.88, 2240.31], ["TopMetal2", 7.88, 2300.31], ["TopMetal2", 7.88, 2360.31], ["TopMetal2", 7.88, 2420.31],
  ["TopMetal2", 7.88, 2480.31],
]
sources.VSS = [
  ["TopMetal2", 7.88, 5.31], ["TopMetal2", 3971.80, 5.31], ["TopMetal2", 7.88, 65.31], ["TopMetal2", 3971.80, 65.31],
  ["TopMetal2", 7.88, 125.31], ["TopMetal2", 3971.80, 125.31], ["TopMetal2", 7.88, 185.31], ["TopMetal2", 3971.80, 185.31],
  ["TopMetal2", 7.88, 245.31], ["TopMetal2", 3971.80, 245.31], ["TopMetal2", 7.88, 305.31], ["TopMetal2", 3971.80, 305.31],
  ["TopMetal2", 7.88, 365.31], ["TopMetal2", 3971.80, 365.31], ["TopMetal2", 7.88, 425.31], ["TopMetal2", 3971.80, 425.31],
  ["TopMetal2", 7.88, 485.31], ["TopMetal2", 3971.80, 485.31], ["TopMetal2", 7.88, 545.31], ["TopMetal2", 3971.80, 545.31],
  ["TopMetal2", 7.88, 605.31], ["TopMetal2", 3971.80, 605.31], ["TopMetal2", 7.88, 665.31], ["TopMetal2", 3971.80, 665.31],
  ["TopMetal2", 7.88, 725.31], ["TopMetal2", 3971.80, 725.31], ["TopMetal2", 7.88, 785.31], ["TopMetal2", 3971.80, 785.31],
  ["TopMetal2", 7.88, 845.31], ["TopMetal2", 3971.80, 845.31], ["TopMetal2", 7.88, 905.31], ["TopMetal2", 3971.80, 905.31],
  ["TopMetal2", 7.88, 965.31], ["TopMetal2", 3971.80, 965.31], ["TopMetal2", 7.88, 1025.31], ["TopMetal2", 3971.80, 1025.31],
  ["TopMetal2", 7.88, 1085.31], ["TopMetal2", 3971.80, 1085.31], ["TopMetal2", 7.88, 1145.31], ["TopMetal2", 3971.80, 1145.31],
  ["TopMetal2", 7.88, 1205.31], ["TopMetal2", 3971.80, 1205.31], ["TopMetal2", 7.88, 1265.31], ["TopMetal2", 3971.80, 1265.31],
  ["TopMetal2", 7.88, 1325.31], ["TopMetal2", 3971.80, 1325.31], ["TopMetal2", 7.88, 1385.31], ["TopMetal2", 3971.80, 1385.31],
  ["TopMetal2", 7.88, 1445.31], ["TopMetal2", 3971.80, 1445.31], ["TopMetal2", 7.88, 1505.31], ["TopMetal2", 3971.80, 1505.31],
  ["TopMetal2", 7.88, 1565.31], ["TopMetal2", 3971.80, 1565.31], ["TopMetal2", 7.88, 1625.31], ["TopMetal2", 3971.80, 1625.31],
  ["TopMetal2", 7.88, 1685.31], ["TopMetal2", 3971.80, 1685.31], ["TopMetal2", 7.88, 1745.31], ["TopMetal2", 3971.80, 1745.31],
  ["TopMetal2", 7.88, 1805.31], ["TopMetal2", 3971.80, 1805.31], ["TopMetal2", 7.88, 1865.31], ["TopMetal2", 7.88, 1925.31],
  ["TopMetal2", 7.88, 1985.31], ["TopMetal2", 7.88, 2045.31], ["TopMetal2", 7.88, 2105.31], ["TopMetal2", 7.88, 2165.31],
  ["TopMetal2", 7.88, 2225.31], ["TopMetal2", 7.88, 2285.31], ["TopMetal2", 7.88, 2345.31], ["TopMetal2", 7.88, 2405.31],
  ["TopMetal2", 7.88, 2465.31],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"


# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# The grade's four-state check samples the packed west stream's registers,
# which the released check does not have, so a stage flag left without a
# reset must fail it at 8.
[[fault]]
name    = "xcheck_m8_stage_unreset"
patch   = "tests/faults/xcheck_m8_stage_unreset.patch"
command = "make -s xcheck MULTIPLIERS=8"
says    = "XCHECK FAIL"

# A partition moved by one site in a copy of the revised DEF must fail the
# identity with the base top.
[[fault]]
name    = "top_m8_metal_b_partition_moved"
build   = "make -s plant-top_eco_partition_moved FROZEN_DEF=build/top_m8_metal_b/final/dfe_top.def"
command = "make -s identity-top_m8_metal_b"
says    = "FAIL  macro"
needs   = ["build/top_m8/final/dfe_top.def", "build/top_m8_metal_b/final/dfe_top.def"]

# The fold's flag without its reset, planted in revision B's copy of the
# RTL, must fail the four-state check that samples it.
[[fault]]
name    = "xcheck_fold_unreset"
build   = "make -s plant-xcheck_fold_unreset"
command = "make -s xcheck-m8-metal-b-run"
says    = "XCHECK FAIL"
needs   = ["build/revision_b/rtl/common/dfe_clock_gate.sv",
           "build/revision_b/rtl/common/dfe_sram_512x32.sv",
           "build/revision_b/rtl/common/dfe_sram_512x64.sv",
           "build/revision_b/rtl/common/dfe_sync.sv",
           "build/revision_b/rtl/partition/bicubic_interpolator.sv",
           "build/revision_b/rtl/partition/calibration_table.sv",
           "build/revision_b/rtl/partition/channel_table.sv",
           "build/revision_b/rtl/partition/crosstalk_filter.sv",
           "build/revision_b/rtl/partition/dfe_partition.sv",
           "build/revision_b/rtl/partition/gain_correction.sv",
           "build/revision_b/rtl/partition/grid_locator.sv",
           "build/revision_b/rtl/partition/leakage_correction.sv",
           "build/revision_b/rtl/partition/log_attenuation.sv",
           "build/revision_b/rtl/partition/partition_input.sv",
           "build/revision_b/rtl/partition/result_output.sv",
           "build/revision_b/rtl/partition/scatter_subtraction.sv",
           "build/revision_b/rtl/top/dfe_top.sv",
           "build/revision_b/rtl/top/east_merger.sv",
           "build/revision_b/rtl/top/link_fifo.sv",
           "build/revision_b/rtl/top/output_stage.sv",
           "build/revision_b/rtl/top/pair_dealer.sv",
           "build/revision_b/rtl/top/reset_control.sv",
           "build/revision_b/rtl/top/scatter_estimator.sv",
           "build/revision_b/rtl/top/stream_decoder.sv",
           "build/revision_b/rtl/top/west_collector.sv"]
