# ============================================================================
# dfe_top_m8.toml : top level of the eight-multiplier grade
# ============================================================================
include = "signoff/dfe_top_m8.limits.toml"
design  = "designs/dfe_top_m8.json"

# The grade is built on the updated kit from synthesis on, and reads the
# grade partition's views.
[vars]
build     = "build/top_m8"
partition = "build/partition_m8/abstract"

[files]
synth = "$build/synth/dfe_top.v"
def   = "$build/final/dfe_top.def"
gds   = "$build/final/dfe_top.gds"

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
# 10,000 cells, because on this 10.3 mm2 die they take over an hour.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Memories and the grade partition
# ----------------------------------------------------------------------------
# The partition's abstract and timing views are written from its routed
# database on the updated kit, each corner in a session of its own. Its own
# sign-off run is read for levels.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name   = "dfe_partition"
lef    = "$partition/dfe_partition.lef"
gds    = "build/partition_m8/final/dfe_partition.gds"
lib    = { slow = "$partition/dfe_partition_slow.lib", typical = "$partition/dfe_partition_typ.lib", fast = "$partition/dfe_partition_fast.lib" }
report = "build/signoff/dfe_partition_m8/report.json"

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
# the first VSS strap is centred at y = 27.99 um, so that a pair is centred
# in the horizontal channel (1,295.49 um). Each runs from the core's west
# edge (2.88 um) to its east edge (4,049.28 um), or to the keep-out's west
# edge (3,239.44 um) above its south edge (1,897.56 um). Each feed point lies 5 um
# inside a die-edge end: x = 7.88 and 4,044.28 um. That gives 31 VDD and
# 32 VSS straps fed at both ends, and 11 VDD and 10 VSS at the west end only.
[power]
sources.VDD = [
  ["TopMetal2", 7.88, 42.99], ["TopMetal2", 4044.28, 42.99], ["TopMetal2", 7.88, 102.99], ["TopMetal2", 4044.28, 102.99],
  ["TopMetal2", 7.88, 162.99], ["TopMetal2", 4044.28, 162.99], ["TopMetal2", 7.88, 222.99], ["TopMetal2", 4044.28, 222.99],
  ["TopMetal2", 7.88, 282.99], ["TopMetal2", 4044.28, 282.99], ["TopMetal2", 7.88, 342.99], ["TopMetal2", 4044.28, 342.99],
  ["TopMetal2", 7.88, 402.99], ["TopMetal2", 4044.28, 402.99], ["TopMetal2", 7.88, 462.99], ["TopMetal2", 4044.28, 462.99],
  ["TopMetal2", 7.88, 522.99], ["TopMetal2", 4044.28, 522.99], ["TopMetal2", 7.88, 582.99], ["TopMetal2", 4044.28, 582.99],
  ["TopMetal2", 7.88, 642.99], ["TopMetal2", 4044.28, 642.99], ["TopMetal2", 7.88, 702.99], ["TopMetal2", 4044.28, 702.99],
  ["TopMetal2", 7.88, 762.99], ["TopMetal2", 4044.28, 762.99], ["TopMetal2", 7.88, 822.99], ["TopMetal2", 4044.28, 822.99],
  ["TopMetal2", 7.88, 882.99], ["TopMetal2", 4044.28, 882.99], ["TopMetal2", 7.88, 942.99], ["TopMetal2", 4044.28, 942.99],
  ["TopMetal2", 7.88, 1002.99], ["TopMetal2", 4044.28, 1002.99], ["TopMetal2", 7.88, 1062.99], ["TopMetal2", 4044.28, 1062.99],
  ["TopMetal2", 7.88, 1122.99], ["TopMetal2", 4044.28, 1122.99], ["TopMetal2", 7.88, 1182.99], ["TopMetal2", 4044.28, 1182.99],
  ["TopMetal2", 7.88, 1242.99], ["TopMetal2", 4044.28, 1242.99], ["TopMetal2", 7.88, 1302.99], ["TopMetal2", 4044.28, 1302.99],
  ["TopMetal2", 7.88, 1362.99], ["TopMetal2", 4044.28, 1362.99], ["TopMetal2", 7.88, 1422.99], ["TopMetal2", 4044.28, 1422.99],
  ["TopMetal2", 7.88, 1482.99], ["TopMetal2", 4044.28, 1482.99], ["TopMetal2", 7.88, 1542.99], ["TopMetal2", 4044.28, 1542.99],
  ["TopMetal2", 7.88, 1602.99], ["TopMetal2", 4044.28, 1602.99], ["TopMetal2", 7.88, 1662.99], ["TopMetal2", 4044.28, 1662.99],
  ["TopMetal2", 7.88, 1722.99], ["TopMetal2", 4044.28, 1722.99], ["TopMetal2", 7.88, 1782.99], ["TopMetal2", 4044.28, 1782.99],
  ["TopMetal2", 7.88, 1842.99], ["TopMetal2", 4044.28, 1842.99], ["TopMetal2", 7.88, 1902.99], ["TopMetal2", 7.88, 1962.99],
  ["TopMetal2", 7.88, 2022.99], ["TopMetal2", 7.88, 2082.99], ["TopMetal2", 7.88, 2142.99], ["TopMetal2", 7.88, 2202.99],
  ["TopMetal2", 7.88, 2262.99], ["TopMetal2", 7.88, 2322.99], ["TopMetal2", 7.88, 2382.99], ["TopMetal2", 7.88, 2442.99],
  ["TopMetal2", 7.88, 2502.99],
]
sources.VSS = [
  ["TopMetal2", 7.88, 27.99], ["TopMetal2", 4044.28, 27.99], ["TopMetal2", 7.88, 87.99], ["TopMetal2", 4044.28, 87.99],
  ["TopMetal2", 7.88, 147.99], ["TopMetal2", 4044.28, 147.99], ["TopMetal2", 7.88, 207.99], ["TopMetal2", 4044.28, 207.99],
  ["TopMetal2", 7.88, 267.99], ["TopMetal2", 4044.28, 267.99], ["TopMetal2", 7.88, 327.99], ["TopMetal2", 4044.28, 327.99],
  ["TopMetal2", 7.88, 387.99], ["TopMetal2", 4044.28, 387.99], ["TopMetal2", 7.88, 447.99], ["TopMetal2", 4044.28, 447.99],
  ["TopMetal2", 7.88, 507.99], ["TopMetal2", 4044.28, 507.99], ["TopMetal2", 7.88, 567.99], ["TopMetal2", 4044.28, 567.99],
  ["TopMetal2", 7.88, 627.99], ["TopMetal2", 4044.28, 627.99], ["TopMetal2", 7.88, 687.99], ["TopMetal2", 4044.28, 687.99],
  ["TopMetal2", 7.88, 747.99], ["TopMetal2", 4044.28, 747.99], ["TopMetal2", 7.88, 807.99], ["TopMetal2", 4044.28, 807.99],
  ["TopMetal2", 7.88, 867.99], ["TopMetal2", 4044.28, 867.99], ["TopMetal2", 7.88, 927.99], ["TopMetal2", 4044.28, 927.99],
  ["TopMetal2", 7.88, 987.99], ["TopMetal2", 4044.28, 987.99], ["TopMetal2", 7.88, 1047.99], ["TopMetal2", 4044.28, 1047.99],
  ["TopMetal2", 7.88, 1107.99], ["TopMetal2", 4044.28, 1107.99], ["TopMetal2", 7.88, 1167.99], ["TopMetal2", 4044.28, 1167.99],
  ["TopMetal2", 7.88, 1227.99], ["TopMetal2", 4044.28, 1227.99], ["TopMetal2", 7.88, 1287.99], ["TopMetal2", 4044.28, 1287.99],
  ["TopMetal2", 7.88, 1347.99], ["TopMetal2", 4044.28, 1347.99], ["TopMetal2", 7.88, 1407.99], ["TopMetal2", 4044.28, 1407.99],
  ["TopMetal2", 7.88, 1467.99], ["TopMetal2", 4044.28, 1467.99], ["TopMetal2", 7.88, 1527.99], ["TopMetal2", 4044.28, 1527.99],
  ["TopMetal2", 7.88, 1587.99], ["TopMetal2", 4044.28, 1587.99], ["TopMetal2", 7.88, 1647.99], ["TopMetal2", 4044.28, 1647.99],
  ["TopMetal2", 7.88, 1707.99], ["TopMetal2", 4044.28, 1707.99], ["TopMetal2", 7.88, 1767.99], ["TopMetal2", 4044.28, 1767.99],
  ["TopMetal2", 7.88, 1827.99], ["TopMetal2", 4044.28, 1827.99], ["TopMetal2", 7.88, 1887.99], ["TopMetal2", 4044.28, 1887.99],
  ["TopMetal2", 7.88, 1947.99], ["TopMetal2", 7.88, 2007.99], ["TopMetal2", 7.88, 2067.99], ["TopMetal2", 7.88, 2127.99],
  ["TopMetal2", 7.88, 2187.99], ["TopMetal2", 7.88, 2247.99], ["TopMetal2", 7.88, 2307.99], ["TopMetal2", 7.88, 2367.99],
  ["TopMetal2", 7.88, 2427.99], ["TopMetal2", 7.88, 2487.99],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

