# ============================================================================
# dfe_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/dfe_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/dfe_top.v"
def   = "build/top/final/dfe_top.def"
gds   = "build/top/final/dfe_top.gds"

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
# Memories and the hardened partition
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "dfe_partition"
lef  = "build/partition/abstract/dfe_partition.lef"
gds  = "build/partition/final/dfe_partition.gds"
lib  = { slow = "build/partition/abstract/dfe_partition_slow.lib", typical = "build/partition/abstract/dfe_partition_typ.lib", fast = "build/partition/abstract/dfe_partition_fast.lib" }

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
# Each plants one fault in the checked layout, constraints or settings of the
# copy (tests/faults/NAME.tcl), and the own check, or the equivalence of the
# placed netlist, must then fail on it. The layout files that they read are
# named, so that the copy holds them.
[[fault]]
name    = "top_partition_turned"
build   = "make -s plant-top_partition_turned"
command = "make -s floorplan-top"
says    = "FAIL  partition_places "
needs   = ["build/top/results/ihp-sg13g2/dfe_top/base/3_place.def"]

[[fault]]
name    = "top_channel_wide"
build   = "make -s plant-top_channel_wide"
command = "make -s floorplan-top"
says    = "FAIL  channels "
needs   = ["build/top/results/ihp-sg13g2/dfe_top/base/3_place.def"]

[[fault]]
name    = "top_keepout_cell"
build   = "make -s plant-top_keepout_cell"
command = "make -s floorplan-top"
says    = "FAIL  keepout_cells "
needs   = ["build/top/results/ihp-sg13g2/dfe_top/base/3_place.def"]

[[fault]]
name    = "top_keepout_open"
build   = "make -s plant-top_keepout_open"
command = "make -s floorplan-top"
says    = "FAIL  keepout_blockages "
needs   = ["build/top/results/ihp-sg13g2/dfe_top/base/3_place.def"]

[[fault]]
name    = "top_pin_edge"
build   = "make -s plant-top_pin_edge"
command = "make -s floorplan-top"
says    = "FAIL  pins "
needs   = ["build/top/results/ihp-sg13g2/dfe_top/base/3_place.def"]

[[fault]]
name    = "top_aspect"
build   = "make -s plant-top_aspect"
command = "make -s floorplan-top"
says    = "FAIL  aspect "
needs   = ["build/top/results/ihp-sg13g2/dfe_top/base/3_place.def"]

[[fault]]
name    = "top_missing_def"
build   = "make -s plant-top_missing_def"
command = "make -s floorplan-top"
says    = "FAIL  inputs "
needs   = ["build/top/results/ihp-sg13g2/dfe_top/base/3_place.def"]

[[fault]]
name    = "flat_missing_spef"
build   = "make -s plant-flat_missing_spef"
command = "make -s flat-timing FLAT_MODES=func FLAT_CORNERS=slow"
says    = "FAIL  inputs "
needs   = ["build/top/final/dfe_top.v", "build/top/final/dfe_top.spef",
           "build/partition/final/dfe_partition.v", "build/partition/final/dfe_partition.spef"]

# Six cycles planted before the output register break the 42-cycle bound from
# the FIFO read, which the testbench's port bound of 46 cycles does not see.
[[fault]]
name    = "latency_delay"
patch   = "tests/faults/latency_delay.patch"
command = "make -s latency-check"
says    = "LATENCY FAIL: pair released"

# The credit counter of partition 0 left without a reset must show as an
# unknown bus_ready in the four-state check.
[[fault]]
name    = "xcheck_credits_unreset"
patch   = "tests/faults/xcheck_credits_unreset.patch"
command = "make -s xcheck"
says    = "XCHECK FAIL"

# The dealer's fold flag left without a reset must show as unknown in the
# four-state check, which samples it.
[[fault]]
name    = "xcheck_fold_unreset"
patch   = "tests/faults/xcheck_fold_unreset.patch"
command = "make -s xcheck"
says    = "XCHECK FAIL"

# A signal wire across the keep-out of the routed top must fail its check.
[[fault]]
name    = "top_keepout_wire"
build   = "make -s plant-top_keepout_wire"
command = "make -s routed-floorplan-top"
says    = "FAIL  keepout_wires "
needs   = ["build/top/final/dfe_top.def", "build/partition/abstract/dfe_partition.lef"]

# A top drop above its share of the static drop must fail the IR split. It
# reads copies of the drop reports of sign-off runs u02 and t11, since
# sign-off's own folders are not copied for a fault run.
[[fault]]
name    = "ir_top_drop"
build   = "tclsh tests/faults/ir_top_drop.tcl tests/faults/ir/top/VDD.log"
command = "make -s ir-split IR_PARTITION=tests/faults/ir/partition IR_TOP=tests/faults/ir/top"
says    = "FAIL  top_VDD "
