# ============================================================================
# dfe_top_eco.toml : top level after the kit-update ECO
# ============================================================================
include = "signoff/dfe_top.limits.toml"
design  = "design.json"
name    = "dfe_top_eco"

# The ECO changes no function. Its reference netlist is the top's RTL
# synthesized on the updated kit with the ECO partition's views (make
# top-eco-synth), since the frozen netlist holds banned cells that the
# updated Liberty no longer describes.
[vars]
synth     = "build/top_eco/synth_work/synth/dfe_top.v"
eco       = "build/top_eco"
partition = "build/top_eco/partition"

[files]
synth = "$synth"
def   = "$eco/dfe_top.def"
gds   = "$eco/dfe_top.gds"

# ----------------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------------
# The build writes the updated kit to build/kit_update (make kit-update).
# Its Liberty no longer holds the banned cells, so a banned instance left in
# the layout has no timing view and fails.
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
# Frozen layout
# ----------------------------------------------------------------------------
# Standard cells may be replaced, resized, added and moved, and any signal
# wire may change. Ports, pins, the outline and the clock tree may not. The
# partitions' places and the keep-out blockages are compared with the start
# by the project's own check (make top-eco-frozen), because the placement
# item would also count every replaced cell that legalization moved.
[frozen]
start  = "$eco/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit-update ECO replaces every banned cell, repairs timing with the updated views and routes the changed nets again"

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
# 10,000 cells, because on this 9.2 mm2 die they take over an hour.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Memories and the ECO partition
# ----------------------------------------------------------------------------
# The partition's abstract and timing views are written from its ECO
# database on the updated kit (make top-eco-partition-views), and its pins
# equal the frozen abstract's. Its own ECO sign-off run is read for levels.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name   = "dfe_partition"
lef    = "$partition/dfe_partition.lef"
gds    = "build/partition_eco/dfe_partition.gds"
lib    = { slow = "$partition/dfe_partition_slow.lib", typical = "$partition/dfe_partition_typ.lib", fast = "$partition/dfe_partition_fast.lib" }
report = "build/signoff/dfe_partition_eco/report.json"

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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The chip's grid meets the top's TopMetal2 straps only at the die edges, so
# each strap is fed at its west end and, where it is not stopped by the
# north-east keep-out, at its east end. Edge feeds alone are the least
# favourable case, with the middle of a strap 1.9 mm from either feed.
[power]
sources.VDD = [
  ["TopMetal2", 7.88, 38.73], ["TopMetal2", 3838.84, 38.73], ["TopMetal2", 7.88, 98.73], ["TopMetal2", 3838.84, 98.73],
  ["TopMetal2", 7.88, 158.73], ["TopMetal2", 3838.84, 158.73], ["TopMetal2", 7.88, 218.73], ["TopMetal2", 3838.84, 218.73],
  ["TopMetal2", 7.88, 278.73], ["TopMetal2", 3838.84, 278.73], ["TopMetal2", 7.88, 338.73], ["TopMetal2", 3838.84, 338.73],
  ["TopMetal2", 7.88, 398.73], ["TopMetal2", 3838.84, 398.73], ["TopMetal2", 7.88, 458.73], ["TopMetal2", 3838.84, 458.73],
  ["TopMetal2", 7.88, 518.73], ["TopMetal2", 3838.84, 518.73], ["TopMetal2", 7.88, 578.73], ["TopMetal2", 3838.84, 578.73],
  ["TopMetal2", 7.88, 638.73], ["TopMetal2", 3838.84, 638.73], ["TopMetal2", 7.88, 698.73], ["TopMetal2", 3838.84, 698.73],
  ["TopMetal2", 7.88, 758.73], ["TopMetal2", 3838.84, 758.73], ["TopMetal2", 7.88, 818.73], ["TopMetal2", 3838.84, 818.73],
  ["TopMetal2", 7.88, 878.73], ["TopMetal2", 3838.84, 878.73], ["TopMetal2", 7.88, 938.73], ["TopMetal2", 3838.84, 938.73],
  ["TopMetal2", 7.88, 998.73], ["TopMetal2", 3838.84, 998.73], ["TopMetal2", 7.88, 1058.73], ["TopMetal2", 3838.84, 1058.73],
  ["TopMetal2", 7.88, 1118.73], ["TopMetal2", 3838.84, 1118.73], ["TopMetal2", 7.88, 1178.73], ["TopMetal2", 3838.84, 1178.73],
  ["TopMetal2", 7.88, 1238.73], ["TopMetal2", 3838.84, 1238.73], ["TopMetal2", 7.88, 1298.73], ["TopMetal2", 3838.84, 1298.73],
  ["TopMetal2", 7.88, 1358.73], ["TopMetal2", 3838.84, 1358.73], ["TopMetal2", 7.88, 1418.73], ["TopMetal2", 3838.84, 1418.73],
  ["TopMetal2", 7.88, 1478.73], ["TopMetal2", 3838.84, 1478.73], ["TopMetal2", 7.88, 1538.73], ["TopMetal2", 3838.84, 1538.73],
  ["TopMetal2", 7.88, 1598.73], ["TopMetal2", 3838.84, 1598.73], ["TopMetal2", 7.88, 1658.73], ["TopMetal2", 3838.84, 1658.73],
  ["TopMetal2", 7.88, 1718.73], ["TopMetal2", 3838.84, 1718.73], ["TopMetal2", 7.88, 1778.73], ["TopMetal2", 3838.84, 1778.73],
  ["TopMetal2", 7.88, 1838.73], ["TopMetal2", 7.88, 1898.73], ["TopMetal2", 7.88, 1958.73], ["TopMetal2", 7.88, 2018.73],
  ["TopMetal2", 7.88, 2078.73], ["TopMetal2", 7.88, 2138.73], ["TopMetal2", 7.88, 2198.73], ["TopMetal2", 7.88, 2258.73],
  ["TopMetal2", 7.88, 2318.73], ["TopMetal2", 7.88, 2378.73],
]
sources.VSS = [
  ["TopMetal2", 7.88, 23.73], ["TopMetal2", 3838.84, 23.73], ["TopMetal2", 7.88, 83.73], ["TopMetal2", 3838.84, 83.73],
  ["TopMetal2", 7.88, 143.73], ["TopMetal2", 3838.84, 143.73], ["TopMetal2", 7.88, 203.73], ["TopMetal2", 3838.84, 203.73],
  ["TopMetal2", 7.88, 263.73], ["TopMetal2", 3838.84, 263.73], ["TopMetal2", 7.88, 323.73], ["TopMetal2", 3838.84, 323.73],
  ["TopMetal2", 7.88, 383.73], ["TopMetal2", 3838.84, 383.73], ["TopMetal2", 7.88, 443.73], ["TopMetal2", 3838.84, 443.73],
  ["TopMetal2", 7.88, 503.73], ["TopMetal2", 3838.84, 503.73], ["TopMetal2", 7.88, 563.73], ["TopMetal2", 3838.84, 563.73],
  ["TopMetal2", 7.88, 623.73], ["TopMetal2", 3838.84, 623.73], ["TopMetal2", 7.88, 683.73], ["TopMetal2", 3838.84, 683.73],
  ["TopMetal2", 7.88, 743.73], ["TopMetal2", 3838.84, 743.73], ["TopMetal2", 7.88, 803.73], ["TopMetal2", 3838.84, 803.73],
  ["TopMetal2", 7.88, 863.73], ["TopMetal2", 3838.84, 863.73], ["TopMetal2", 7.88, 923.73], ["TopMetal2", 3838.84, 923.73],
  ["TopMetal2", 7.88, 983.73], ["TopMetal2", 3838.84, 983.73], ["TopMetal2", 7.88, 1043.73], ["TopMetal2", 3838.84, 1043.73],
  ["TopMetal2", 7.88, 1103.73], ["TopMetal2", 3838.84, 1103.73], ["TopMetal2", 7.88, 1163.73], ["TopMetal2", 3838.84, 1163.73],
  ["TopMetal2", 7.88, 1223.73], ["TopMetal2", 3838.84, 1223.73], ["TopMetal2", 7.88, 1283.73], ["TopMetal2", 3838.84, 1283.73],
  ["TopMetal2", 7.88, 1343.73], ["TopMetal2", 3838.84, 1343.73], ["TopMetal2", 7.88, 1403.73], ["TopMetal2", 3838.84, 1403.73],
  ["TopMetal2", 7.88, 1463.73], ["TopMetal2", 3838.84, 1463.73], ["TopMetal2", 7.88, 1523.73], ["TopMetal2", 3838.84, 1523.73],
  ["TopMetal2", 7.88, 1583.73], ["TopMetal2", 3838.84, 1583.73], ["TopMetal2", 7.88, 1643.73], ["TopMetal2", 3838.84, 1643.73],
  ["TopMetal2", 7.88, 1703.73], ["TopMetal2", 3838.84, 1703.73], ["TopMetal2", 7.88, 1763.73], ["TopMetal2", 3838.84, 1763.73],
  ["TopMetal2", 7.88, 1823.73], ["TopMetal2", 7.88, 1883.73], ["TopMetal2", 7.88, 1943.73], ["TopMetal2", 7.88, 2003.73],
  ["TopMetal2", 7.88, 2063.73], ["TopMetal2", 7.88, 2123.73], ["TopMetal2", 7.88, 2183.73], ["TopMetal2", 7.88, 2243.73],
  ["TopMetal2", 7.88, 2303.73], ["TopMetal2", 7.88, 2363.73],
]

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# A pin of the ECO partition's abstract moved by one track must fail the
# comparison with the frozen abstract.
[[fault]]
name    = "top_eco_pin_moved"
build   = "make -s plant-top_eco_pin_moved"
command = "make -s top-eco-partition-pins"
says    = "FAIL  pins"
needs   = ["build/partition/abstract/dfe_partition.lef", "build/top_eco/partition/dfe_partition.lef"]

# A partition moved by one site in the ECO's DEF must fail the comparison
# of the outline, pins, partition places and blockages with the start.
[[fault]]
name    = "top_eco_partition_moved"
build   = "make -s plant-top_eco_partition_moved"
command = "make -s top-eco-frozen"
says    = "FAIL  frozen"
needs   = ["build/top_eco/start.def", "build/top_eco/dfe_top.def"]
