# ============================================================================
# dfe_partition_eco.toml : partition after the kit-update ECO
# ============================================================================
include = "signoff/dfe_partition.limits.toml"
design  = "designs/dfe_partition.json"
name    = "dfe_partition_eco"

# The ECO changes no function. Its reference netlist is the frozen
# synthesized netlist with the ECO's own replacements of the banned cells
# (make partition-eco-reference), since the updated Liberty no longer
# describes the banned cells.
[vars]
eco = "build/partition_eco"

[files]
synth = "$eco/reference/dfe_partition.v"
def   = "$eco/dfe_partition.def"
gds   = "$eco/dfe_partition.gds"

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
# Cells may be replaced, resized, added and moved, and any signal wire may
# change. Ports, pins, the outline and the clock tree may not.
[frozen]
start  = "$eco/start.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit-update ECO replaces every banned cell, repairs timing with the updated views and routes the changed nets again"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dfe_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfe_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name     = ["scan_in", "scan_en", "scan_mode", "rst_core_n"]
modes    = ["shift"]
input_ns = [0.0, 14.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 14.0]

[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Memories and scan
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power sources and unread inputs
# ----------------------------------------------------------------------------
# The top feeds the partition only where its horizontal TopMetal2 straps
# (pitch 60 um) cross the partition's TopMetal1 straps. The points are those
# crossings of u_partition0 (R0, origin 199.68 1251.18 in the top), in the
# partition's own coordinates, one a strap every 60 um of height.
[power]
sources.VDD = [
  ["TopMetal1", 55.24, 47.55], ["TopMetal1", 55.24, 107.55], ["TopMetal1", 55.24, 167.55], ["TopMetal1", 55.24, 227.55],
  ["TopMetal1", 55.24, 287.55], ["TopMetal1", 55.24, 347.55], ["TopMetal1", 55.24, 407.55], ["TopMetal1", 55.24, 467.55],
  ["TopMetal1", 55.24, 527.55], ["TopMetal1", 55.24, 587.55], ["TopMetal1", 55.24, 647.55], ["TopMetal1", 55.24, 707.55],
  ["TopMetal1", 55.24, 767.55], ["TopMetal1", 55.24, 827.55], ["TopMetal1", 55.24, 887.55], ["TopMetal1", 55.24, 947.55],
  ["TopMetal1", 55.24, 1007.55], ["TopMetal1", 55.24, 1067.55], ["TopMetal1", 55.24, 1127.55], ["TopMetal1", 130.84, 47.55],
  ["TopMetal1", 130.84, 107.55], ["TopMetal1", 130.84, 167.55], ["TopMetal1", 130.84, 227.55], ["TopMetal1", 130.84, 287.55],
  ["TopMetal1", 130.84, 347.55], ["TopMetal1", 130.84, 407.55], ["TopMetal1", 130.84, 467.55], ["TopMetal1", 130.84, 527.55],
  ["TopMetal1", 130.84, 587.55], ["TopMetal1", 130.84, 647.55], ["TopMetal1", 130.84, 707.55], ["TopMetal1", 130.84, 767.55],
  ["TopMetal1", 130.84, 827.55], ["TopMetal1", 130.84, 887.55], ["TopMetal1", 130.84, 947.55], ["TopMetal1", 130.84, 1007.55],
  ["TopMetal1", 130.84, 1067.55], ["TopMetal1", 130.84, 1127.55], ["TopMetal1", 206.44, 47.55], ["TopMetal1", 206.44, 107.55],
  ["TopMetal1", 206.44, 167.55], ["TopMetal1", 206.44, 227.55], ["TopMetal1", 206.44, 287.55], ["TopMetal1", 206.44, 347.55],
  ["TopMetal1", 206.44, 407.55], ["TopMetal1", 206.44, 467.55], ["TopMetal1", 206.44, 527.55], ["TopMetal1", 206.44, 587.55],
  ["TopMetal1", 206.44, 647.55], ["TopMetal1", 206.44, 707.55], ["TopMetal1", 206.44, 767.55], ["TopMetal1", 206.44, 827.55],
  ["TopMetal1", 206.44, 887.55], ["TopMetal1", 206.44, 947.55], ["TopMetal1", 206.44, 1007.55], ["TopMetal1", 206.44, 1067.55],
  ["TopMetal1", 206.44, 1127.55], ["TopMetal1", 282.04, 47.55], ["TopMetal1", 282.04, 107.55], ["TopMetal1", 282.04, 167.55],
  ["TopMetal1", 282.04, 227.55], ["TopMetal1", 282.04, 287.55], ["TopMetal1", 282.04, 347.55], ["TopMetal1", 282.04, 407.55],
  ["TopMetal1", 282.04, 467.55], ["TopMetal1", 282.04, 527.55], ["TopMetal1", 282.04, 587.55], ["TopMetal1", 282.04, 647.55],
  ["TopMetal1", 282.04, 707.55], ["TopMetal1", 282.04, 767.55], ["TopMetal1", 282.04, 827.55], ["TopMetal1", 282.04, 887.55],
  ["TopMetal1", 282.04, 947.55], ["TopMetal1", 282.04, 1007.55], ["TopMetal1", 282.04, 1067.55], ["TopMetal1", 282.04, 1127.55],
  ["TopMetal1", 357.64, 47.55], ["TopMetal1", 357.64, 107.55], ["TopMetal1", 357.64, 167.55], ["TopMetal1", 357.64, 227.55],
  ["TopMetal1", 357.64, 287.55], ["TopMetal1", 357.64, 347.55], ["TopMetal1", 357.64, 407.55], ["TopMetal1", 357.64, 467.55],
  ["TopMetal1", 357.64, 527.55], ["TopMetal1", 357.64, 587.55], ["TopMetal1", 357.64, 647.55], ["TopMetal1", 357.64, 707.55],
  ["TopMetal1", 357.64, 767.55], ["TopMetal1", 357.64, 827.55], ["TopMetal1", 357.64, 887.55], ["TopMetal1", 357.64, 947.55],
  ["TopMetal1", 357.64, 1007.55], ["TopMetal1", 357.64, 1067.55], ["TopMetal1", 357.64, 1127.55], ["TopMetal1", 433.24, 47.55],
  ["TopMetal1", 433.24, 107.55], ["TopMetal1", 433.24, 167.55], ["TopMetal1", 433.24, 227.55], ["TopMetal1", 433.24, 287.55],
  ["TopMetal1", 433.24, 347.55], ["TopMetal1", 433.24, 407.55], ["TopMetal1", 433.24, 467.55], ["TopMetal1", 433.24, 527.55],
  ["TopMetal1", 433.24, 587.55], ["TopMetal1", 433.24, 647.55], ["TopMetal1", 433.24, 707.55], ["TopMetal1", 433.24, 767.55],
  ["TopMetal1", 433.24, 827.55], ["TopMetal1", 433.24, 887.55], ["TopMetal1", 433.24, 947.55], ["TopMetal1", 433.24, 1007.55],
  ["TopMetal1", 433.24, 1067.55], ["TopMetal1", 433.24, 1127.55], ["TopMetal1", 508.84, 47.55], ["TopMetal1", 508.84, 107.55],
  ["TopMetal1", 508.84, 167.55], ["TopMetal1", 508.84, 227.55], ["TopMetal1", 508.84, 287.55], ["TopMetal1", 508.84, 347.55],
  ["TopMetal1", 508.84, 407.55], ["TopMetal1", 508.84, 467.55], ["TopMetal1", 508.84, 527.55], ["TopMetal1", 508.84, 587.55],
  ["TopMetal1", 508.84, 647.55], ["TopMetal1", 508.84, 707.55], ["TopMetal1", 508.84, 767.55], ["TopMetal1", 508.84, 827.55],
  ["TopMetal1", 508.84, 887.55], ["TopMetal1", 508.84, 947.55], ["TopMetal1", 508.84, 1007.55], ["TopMetal1", 508.84, 1067.55],
  ["TopMetal1", 508.84, 1127.55], ["TopMetal1", 584.44, 47.55], ["TopMetal1", 584.44, 107.55], ["TopMetal1", 584.44, 167.55],
  ["TopMetal1", 584.44, 227.55], ["TopMetal1", 584.44, 287.55], ["TopMetal1", 584.44, 347.55], ["TopMetal1", 584.44, 407.55],
  ["TopMetal1", 584.44, 467.55], ["TopMetal1", 584.44, 527.55], ["TopMetal1", 584.44, 587.55], ["TopMetal1", 584.44, 647.55],
  ["TopMetal1", 584.44, 707.55], ["TopMetal1", 584.44, 767.55], ["TopMetal1", 584.44, 827.55], ["TopMetal1", 584.44, 887.55],
  ["TopMetal1", 584.44, 947.55], ["TopMetal1", 584.44, 1007.55], ["TopMetal1", 584.44, 1067.55], ["TopMetal1", 584.44, 1127.55],
  ["TopMetal1", 660.04, 47.55], ["TopMetal1", 660.04, 107.55], ["TopMetal1", 660.04, 167.55], ["TopMetal1", 660.04, 227.55],
  ["TopMetal1", 660.04, 287.55], ["TopMetal1", 660.04, 347.55], ["TopMetal1", 660.04, 407.55], ["TopMetal1", 660.04, 467.55],
  ["TopMetal1", 660.04, 527.55], ["TopMetal1", 660.04, 587.55], ["TopMetal1", 660.04, 647.55], ["TopMetal1", 660.04, 707.55],
  ["TopMetal1", 660.04, 767.55], ["TopMetal1", 660.04, 827.55], ["TopMetal1", 660.04, 887.55], ["TopMetal1", 660.04, 947.55],
  ["TopMetal1", 660.04, 1007.55], ["TopMetal1", 660.04, 1067.55], ["TopMetal1", 660.04, 1127.55], ["TopMetal1", 735.64, 47.55],
  ["TopMetal1", 735.64, 107.55], ["TopMetal1", 735.64, 167.55], ["TopMetal1", 735.64, 227.55], ["TopMetal1", 735.64, 287.55],
  ["TopMetal1", 735.64, 347.55], ["TopMetal1", 735.64, 407.55], ["TopMetal1", 735.64, 467.55], ["TopMetal1", 735.64, 527.55],
  ["TopMetal1", 735.64, 587.55], ["TopMetal1", 735.64, 647.55], ["TopMetal1", 735.64, 707.55], ["TopMetal1", 735.64, 767.55],
  ["TopMetal1", 735.64, 827.55], ["TopMetal1", 735.64, 887.55], ["TopMetal1", 735.64, 947.55], ["TopMetal1", 735.64, 1007.55],
  ["TopMetal1", 735.64, 1067.55], ["TopMetal1", 735.64, 1127.55], ["TopMetal1", 811.24, 47.55], ["TopMetal1", 811.24, 107.55],
  ["TopMetal1", 811.24, 167.55], ["TopMetal1", 811.24, 227.55], ["TopMetal1", 811.24, 287.55], ["TopMetal1", 811.24, 347.55],
  ["TopMetal1", 811.24, 407.55], ["TopMetal1", 811.24, 467.55], ["TopMetal1", 811.24, 527.55], ["TopMetal1", 811.24, 587.55],
  ["TopMetal1", 811.24, 647.55], ["TopMetal1", 811.24, 707.55], ["TopMetal1", 811.24, 767.55], ["TopMetal1", 811.24, 827.55],
  ["TopMetal1", 811.24, 887.55], ["TopMetal1", 811.24, 947.55], ["TopMetal1", 811.24, 1007.55], ["TopMetal1", 811.24, 1067.55],
  ["TopMetal1", 811.24, 1127.55], ["TopMetal1", 886.84, 47.55], ["TopMetal1", 886.84, 107.55], ["TopMetal1", 886.84, 167.55],
  ["TopMetal1", 886.84, 227.55], ["TopMetal1", 886.84, 287.55], ["TopMetal1", 886.84, 347.55], ["TopMetal1", 886.84, 407.55],
  ["TopMetal1", 886.84, 467.55], ["TopMetal1", 886.84, 527.55], ["TopMetal1", 886.84, 587.55], ["TopMetal1", 886.84, 647.55],
  ["TopMetal1", 886.84, 707.55], ["TopMetal1", 886.84, 767.55], ["TopMetal1", 886.84, 827.55], ["TopMetal1", 886.84, 887.55],
  ["TopMetal1", 886.84, 947.55], ["TopMetal1", 886.84, 1007.55], ["TopMetal1", 886.84, 1067.55], ["TopMetal1", 886.84, 1127.55],
  ["TopMetal1", 962.44, 47.55], ["TopMetal1", 962.44, 107.55], ["TopMetal1", 962.44, 167.55], ["TopMetal1", 962.44, 227.55],
  ["TopMetal1", 962.44, 287.55], ["TopMetal1", 962.44, 347.55], ["TopMetal1", 962.44, 407.55], ["TopMetal1", 962.44, 467.55],
  ["TopMetal1", 962.44, 527.55], ["TopMetal1", 962.44, 587.55], ["TopMetal1", 962.44, 647.55], ["TopMetal1", 962.44, 707.55],
  ["TopMetal1", 962.44, 767.55], ["TopMetal1", 962.44, 827.55], ["TopMetal1", 962.44, 887.55], ["TopMetal1", 962.44, 947.55],
  ["TopMetal1", 962.44, 1007.55], ["TopMetal1", 962.44, 1067.55], ["TopMetal1", 962.44, 1127.55], ["TopMetal1", 1038.04, 47.55],
  ["TopMetal1", 1038.04, 107.55], ["TopMetal1", 1038.04, 167.55], ["TopMetal1", 1038.04, 227.55], ["TopMetal1", 1038.04, 287.55],
  ["TopMetal1", 1038.04, 347.55], ["TopMetal1", 1038.04, 407.55], ["TopMetal1", 1038.04, 467.55], ["TopMetal1", 1038.04, 527.55],
  ["TopMetal1", 1038.04, 587.55], ["TopMetal1", 1038.04, 647.55], ["TopMetal1", 1038.04, 707.55], ["TopMetal1", 1038.04, 767.55],
  ["TopMetal1", 1038.04, 827.55], ["TopMetal1", 1038.04, 887.55], ["TopMetal1", 1038.04, 947.55], ["TopMetal1", 1038.04, 1007.55],
  ["TopMetal1", 1038.04, 1067.55], ["TopMetal1", 1038.04, 1127.55], ["TopMetal1", 1113.64, 47.55], ["TopMetal1", 1113.64, 107.55],
  ["TopMetal1", 1113.64, 167.55], ["TopMetal1", 1113.64, 227.55], ["TopMetal1", 1113.64, 287.55], ["TopMetal1", 1113.64, 347.55],
  ["TopMetal1", 1113.64, 407.55], ["TopMetal1", 1113.64, 467.55], ["TopMetal1", 1113.64, 527.55], ["TopMetal1", 1113.64, 587.55],
  ["TopMetal1", 1113.64, 647.55], ["TopMetal1", 1113.64, 707.55], ["TopMetal1", 1113.64, 767.55], ["TopMetal1", 1113.64, 827.55],
  ["TopMetal1", 1113.64, 887.55], ["TopMetal1", 1113.64, 947.55], ["TopMetal1", 1113.64, 1007.55], ["TopMetal1", 1113.64, 1067.55],
  ["TopMetal1", 1113.64, 1127.55], ["TopMetal1", 1189.24, 47.55], ["TopMetal1", 1189.24, 107.55], ["TopMetal1", 1189.24, 167.55],
  ["TopMetal1", 1189.24, 227.55], ["TopMetal1", 1189.24, 287.55], ["TopMetal1", 1189.24, 347.55], ["TopMetal1", 1189.24, 407.55],
  ["TopMetal1", 1189.24, 467.55], ["TopMetal1", 1189.24, 527.55], ["TopMetal1", 1189.24, 587.55], ["TopMetal1", 1189.24, 647.55],
  ["TopMetal1", 1189.24, 707.55], ["TopMetal1", 1189.24, 767.55], ["TopMetal1", 1189.24, 827.55], ["TopMetal1", 1189.24, 887.55],
  ["TopMetal1", 1189.24, 947.55], ["TopMetal1", 1189.24, 1007.55], ["TopMetal1", 1189.24, 1067.55], ["TopMetal1", 1189.24, 1127.55],
  ["TopMetal1", 1264.84, 47.55], ["TopMetal1", 1264.84, 107.55], ["TopMetal1", 1264.84, 167.55], ["TopMetal1", 1264.84, 227.55],
  ["TopMetal1", 1264.84, 287.55], ["TopMetal1", 1264.84, 347.55], ["TopMetal1", 1264.84, 407.55], ["TopMetal1", 1264.84, 467.55],
  ["TopMetal1", 1264.84, 527.55], ["TopMetal1", 1264.84, 587.55], ["TopMetal1", 1264.84, 647.55], ["TopMetal1", 1264.84, 707.55],
  ["TopMetal1", 1264.84, 767.55], ["TopMetal1", 1264.84, 827.55], ["TopMetal1", 1264.84, 887.55], ["TopMetal1", 1264.84, 947.55],
  ["TopMetal1", 1264.84, 1007.55], ["TopMetal1", 1264.84, 1067.55], ["TopMetal1", 1264.84, 1127.55], ["TopMetal1", 1340.44, 47.55],
  ["TopMetal1", 1340.44, 107.55], ["TopMetal1", 1340.44, 167.55], ["TopMetal1", 1340.44, 227.55], ["TopMetal1", 1340.44, 287.55],
  ["TopMetal1", 1340.44, 347.55], ["TopMetal1", 1340.44, 407.55], ["TopMetal1", 1340.44, 467.55], ["TopMetal1", 1340.44, 527.55],
  ["TopMetal1", 1340.44, 587.55], ["TopMetal1", 1340.44, 647.55], ["TopMetal1", 1340.44, 707.55], ["TopMetal1", 1340.44, 767.55],
  ["TopMetal1", 1340.44, 827.55], ["TopMetal1", 1340.44, 887.55], ["TopMetal1", 1340.44, 947.55], ["TopMetal1", 1340.44, 1007.55],
  ["TopMetal1", 1340.44, 1067.55], ["TopMetal1", 1340.44, 1127.55],
]
sources.VSS = [
  ["TopMetal1", 17.44, 32.55], ["TopMetal1", 17.44, 92.55], ["TopMetal1", 17.44, 152.55], ["TopMetal1", 17.44, 212.55],
  ["TopMetal1", 17.44, 272.55], ["TopMetal1", 17.44, 332.55], ["TopMetal1", 17.44, 392.55], ["TopMetal1", 17.44, 452.55],
  ["TopMetal1", 17.44, 512.55], ["TopMetal1", 17.44, 572.55], ["TopMetal1", 17.44, 632.55], ["TopMetal1", 17.44, 692.55],
  ["TopMetal1", 17.44, 752.55], ["TopMetal1", 17.44, 812.55], ["TopMetal1", 17.44, 872.55], ["TopMetal1", 17.44, 932.55],
  ["TopMetal1", 17.44, 992.55], ["TopMetal1", 17.44, 1052.55], ["TopMetal1", 17.44, 1112.55], ["TopMetal1", 93.04, 32.55],
  ["TopMetal1", 93.04, 92.55], ["TopMetal1", 93.04, 152.55], ["TopMetal1", 93.04, 212.55], ["TopMetal1", 93.04, 272.55],
  ["TopMetal1", 93.04, 332.55], ["TopMetal1", 93.04, 392.55], ["TopMetal1", 93.04, 452.55], ["TopMetal1", 93.04, 512.55],
  ["TopMetal1", 93.04, 572.55], ["TopMetal1", 93.04, 632.55], ["TopMetal1", 93.04, 692.55], ["TopMetal1", 93.04, 752.55],
  ["TopMetal1", 93.04, 812.55], ["TopMetal1", 93.04, 872.55], ["TopMetal1", 93.04, 932.55], ["TopMetal1", 93.04, 992.55],
  ["TopMetal1", 93.04, 1052.55], ["TopMetal1", 93.04, 1112.55], ["TopMetal1", 168.64, 32.55], ["TopMetal1", 168.64, 92.55],
  ["TopMetal1", 168.64, 152.55], ["TopMetal1", 168.64, 212.55], ["TopMetal1", 168.64, 272.55], ["TopMetal1", 168.64, 332.55],
  ["TopMetal1", 168.64, 392.55], ["TopMetal1", 168.64, 452.55], ["TopMetal1", 168.64, 512.55], ["TopMetal1", 168.64, 572.55],
  ["TopMetal1", 168.64, 632.55], ["TopMetal1", 168.64, 692.55], ["TopMetal1", 168.64, 752.55], ["TopMetal1", 168.64, 812.55],
  ["TopMetal1", 168.64, 872.55], ["TopMetal1", 168.64, 932.55], ["TopMetal1", 168.64, 992.55], ["TopMetal1", 168.64, 1052.55],
  ["TopMetal1", 168.64, 1112.55], ["TopMetal1", 244.24, 32.55], ["TopMetal1", 244.24, 92.55], ["TopMetal1", 244.24, 152.55],
  ["TopMetal1", 244.24, 212.55], ["TopMetal1", 244.24, 272.55], ["TopMetal1", 244.24, 332.55], ["TopMetal1", 244.24, 392.55],
  ["TopMetal1", 244.24, 452.55], ["TopMetal1", 244.24, 512.55], ["TopMetal1", 244.24, 572.55], ["TopMetal1", 244.24, 632.55],
  ["TopMetal1", 244.24, 692.55], ["TopMetal1", 244.24, 752.55], ["TopMetal1", 244.24, 812.55], ["TopMetal1", 244.24, 872.55],
  ["TopMetal1", 244.24, 932.55], ["TopMetal1", 244.24, 992.55], ["TopMetal1", 244.24, 1052.55], ["TopMetal1", 244.24, 1112.55],
  ["TopMetal1", 319.84, 32.55], ["TopMetal1", 319.84, 92.55], ["TopMetal1", 319.84, 152.55], ["TopMetal1", 319.84, 212.55],
  ["TopMetal1", 319.84, 272.55], ["TopMetal1", 319.84, 332.55], ["TopMetal1", 319.84, 392.55], ["TopMetal1", 319.84, 452.55],
  ["TopMetal1", 319.84, 512.55], ["TopMetal1", 319.84, 572.55], ["TopMetal1", 319.84, 632.55], ["TopMetal1", 319.84, 692.55],
  ["TopMetal1", 319.84, 752.55], ["TopMetal1", 319.84, 812.55], ["TopMetal1", 319.84, 872.55], ["TopMetal1", 319.84, 932.55],
  ["TopMetal1", 319.84, 992.55], ["TopMetal1", 319.84, 1052.55], ["TopMetal1", 319.84, 1112.55], ["TopMetal1", 395.44, 32.55],
  ["TopMetal1", 395.44, 92.55], ["TopMetal1", 395.44, 152.55], ["TopMetal1", 395.44, 212.55], ["TopMetal1", 395.44, 272.55],
  ["TopMetal1", 395.44, 332.55], ["TopMetal1", 395.44, 392.55], ["TopMetal1", 395.44, 452.55], ["TopMetal1", 395.44, 512.55],
  ["TopMetal1", 395.44, 572.55], ["TopMetal1", 395.44, 632.55], ["TopMetal1", 395.44, 692.55], ["TopMetal1", 395.44, 752.55],
  ["TopMetal1", 395.44, 812.55], ["TopMetal1", 395.44, 872.55], ["TopMetal1", 395.44, 932.55], ["TopMetal1", 395.44, 992.55],
  ["TopMetal1", 395.44, 1052.55], ["TopMetal1", 395.44, 1112.55], ["TopMetal1", 471.04, 32.55], ["TopMetal1", 471.04, 92.55],
  ["TopMetal1", 471.04, 152.55], ["TopMetal1", 471.04, 212.55], ["TopMetal1", 471.04, 272.55], ["TopMetal1", 471.04, 332.55],
  ["TopMetal1", 471.04, 392.55], ["TopMetal1", 471.04, 452.55], ["TopMetal1", 471.04, 512.55], ["TopMetal1", 471.04, 572.55],
  ["TopMetal1", 471.04, 632.55], ["TopMetal1", 471.04, 692.55], ["TopMetal1", 471.04, 752.55], ["TopMetal1", 471.04, 812.55],
  ["TopMetal1", 471.04, 872.55], ["TopMetal1", 471.04, 932.55], ["TopMetal1", 471.04, 992.55], ["TopMetal1", 471.04, 1052.55],
  ["TopMetal1", 471.04, 1112.55], ["TopMetal1", 546.64, 32.55], ["TopMetal1", 546.64, 92.55], ["TopMetal1", 546.64, 152.55],
  ["TopMetal1", 546.64, 212.55], ["TopMetal1", 546.64, 272.55], ["TopMetal1", 546.64, 332.55], ["TopMetal1", 546.64, 392.55],
  ["TopMetal1", 546.64, 452.55], ["TopMetal1", 546.64, 512.55], ["TopMetal1", 546.64, 572.55], ["TopMetal1", 546.64, 632.55],
  ["TopMetal1", 546.64, 692.55], ["TopMetal1", 546.64, 752.55], ["TopMetal1", 546.64, 812.55], ["TopMetal1", 546.64, 872.55],
  ["TopMetal1", 546.64, 932.55], ["TopMetal1", 546.64, 992.55], ["TopMetal1", 546.64, 1052.55], ["TopMetal1", 546.64, 1112.55],
  ["TopMetal1", 622.24, 32.55], ["TopMetal1", 622.24, 92.55], ["TopMetal1", 622.24, 152.55], ["TopMetal1", 622.24, 212.55],
  ["TopMetal1", 622.24, 272.55], ["TopMetal1", 622.24, 332.55], ["TopMetal1", 622.24, 392.55], ["TopMetal1", 622.24, 452.55],
  ["TopMetal1", 622.24, 512.55], ["TopMetal1", 622.24, 572.55], ["TopMetal1", 622.24, 632.55], ["TopMetal1", 622.24, 692.55],
  ["TopMetal1", 622.24, 752.55], ["TopMetal1", 622.24, 812.55], ["TopMetal1", 622.24, 872.55], ["TopMetal1", 622.24, 932.55],
  ["TopMetal1", 622.24, 992.55], ["TopMetal1", 622.24, 1052.55], ["TopMetal1", 622.24, 1112.55], ["TopMetal1", 697.84, 32.55],
  ["TopMetal1", 697.84, 92.55], ["TopMetal1", 697.84, 152.55], ["TopMetal1", 697.84, 212.55], ["TopMetal1", 697.84, 272.55],
  ["TopMetal1", 697.84, 332.55], ["TopMetal1", 697.84, 392.55], ["TopMetal1", 697.84, 452.55], ["TopMetal1", 697.84, 512.55],
  ["TopMetal1", 697.84, 572.55], ["TopMetal1", 697.84, 632.55], ["TopMetal1", 697.84, 692.55], ["TopMetal1", 697.84, 752.55],
  ["TopMetal1", 697.84, 812.55], ["TopMetal1", 697.84, 872.55], ["TopMetal1", 697.84, 932.55], ["TopMetal1", 697.84, 992.55],
  ["TopMetal1", 697.84, 1052.55], ["TopMetal1", 697.84, 1112.55], ["TopMetal1", 773.44, 32.55], ["TopMetal1", 773.44, 92.55],
  ["TopMetal1", 773.44, 152.55], ["TopMetal1", 773.44, 212.55], ["TopMetal1", 773.44, 272.55], ["TopMetal1", 773.44, 332.55],
  ["TopMetal1", 773.44, 392.55], ["TopMetal1", 773.44, 452.55], ["TopMetal1", 773.44, 512.55], ["TopMetal1", 773.44, 572.55],
  ["TopMetal1", 773.44, 632.55], ["TopMetal1", 773.44, 692.55], ["TopMetal1", 773.44, 752.55], ["TopMetal1", 773.44, 812.55],
  ["TopMetal1", 773.44, 872.55], ["TopMetal1", 773.44, 932.55], ["TopMetal1", 773.44, 992.55], ["TopMetal1", 773.44, 1052.55],
  ["TopMetal1", 773.44, 1112.55], ["TopMetal1", 849.04, 32.55], ["TopMetal1", 849.04, 92.55], ["TopMetal1", 849.04, 152.55],
  ["TopMetal1", 849.04, 212.55], ["TopMetal1", 849.04, 272.55], ["TopMetal1", 849.04, 332.55], ["TopMetal1", 849.04, 392.55],
  ["TopMetal1", 849.04, 452.55], ["TopMetal1", 849.04, 512.55], ["TopMetal1", 849.04, 572.55], ["TopMetal1", 849.04, 632.55],
  ["TopMetal1", 849.04, 692.55], ["TopMetal1", 849.04, 752.55], ["TopMetal1", 849.04, 812.55], ["TopMetal1", 849.04, 872.55],
  ["TopMetal1", 849.04, 932.55], ["TopMetal1", 849.04, 992.55], ["TopMetal1", 849.04, 1052.55], ["TopMetal1", 849.04, 1112.55],
  ["TopMetal1", 924.64, 32.55], ["TopMetal1", 924.64, 92.55], ["TopMetal1", 924.64, 152.55], ["TopMetal1", 924.64, 212.55],
  ["TopMetal1", 924.64, 272.55], ["TopMetal1", 924.64, 332.55], ["TopMetal1", 924.64, 392.55], ["TopMetal1", 924.64, 452.55],
  ["TopMetal1", 924.64, 512.55], ["TopMetal1", 924.64, 572.55], ["TopMetal1", 924.64, 632.55], ["TopMetal1", 924.64, 692.55],
  ["TopMetal1", 924.64, 752.55], ["TopMetal1", 924.64, 812.55], ["TopMetal1", 924.64, 872.55], ["TopMetal1", 924.64, 932.55],
  ["TopMetal1", 924.64, 992.55], ["TopMetal1", 924.64, 1052.55], ["TopMetal1", 924.64, 1112.55], ["TopMetal1", 1000.24, 32.55],
  ["TopMetal1", 1000.24, 92.55], ["TopMetal1", 1000.24, 152.55], ["TopMetal1", 1000.24, 212.55], ["TopMetal1", 1000.24, 272.55],
  ["TopMetal1", 1000.24, 332.55], ["TopMetal1", 1000.24, 392.55], ["TopMetal1", 1000.24, 452.55], ["TopMetal1", 1000.24, 512.55],
  ["TopMetal1", 1000.24, 572.55], ["TopMetal1", 1000.24, 632.55], ["TopMetal1", 1000.24, 692.55], ["TopMetal1", 1000.24, 752.55],
  ["TopMetal1", 1000.24, 812.55], ["TopMetal1", 1000.24, 872.55], ["TopMetal1", 1000.24, 932.55], ["TopMetal1", 1000.24, 992.55],
  ["TopMetal1", 1000.24, 1052.55], ["TopMetal1", 1000.24, 1112.55], ["TopMetal1", 1075.84, 32.55], ["TopMetal1", 1075.84, 92.55],
  ["TopMetal1", 1075.84, 152.55], ["TopMetal1", 1075.84, 212.55], ["TopMetal1", 1075.84, 272.55], ["TopMetal1", 1075.84, 332.55],
  ["TopMetal1", 1075.84, 392.55], ["TopMetal1", 1075.84, 452.55], ["TopMetal1", 1075.84, 512.55], ["TopMetal1", 1075.84, 572.55],
  ["TopMetal1", 1075.84, 632.55], ["TopMetal1", 1075.84, 692.55], ["TopMetal1", 1075.84, 752.55], ["TopMetal1", 1075.84, 812.55],
  ["TopMetal1", 1075.84, 872.55], ["TopMetal1", 1075.84, 932.55], ["TopMetal1", 1075.84, 992.55], ["TopMetal1", 1075.84, 1052.55],
  ["TopMetal1", 1075.84, 1112.55], ["TopMetal1", 1151.44, 32.55], ["TopMetal1", 1151.44, 92.55], ["TopMetal1", 1151.44, 152.55],
  ["TopMetal1", 1151.44, 212.55], ["TopMetal1", 1151.44, 272.55], ["TopMetal1", 1151.44, 332.55], ["TopMetal1", 1151.44, 392.55],
  ["TopMetal1", 1151.44, 452.55], ["TopMetal1", 1151.44, 512.55], ["TopMetal1", 1151.44, 572.55], ["TopMetal1", 1151.44, 632.55],
  ["TopMetal1", 1151.44, 692.55], ["TopMetal1", 1151.44, 752.55], ["TopMetal1", 1151.44, 812.55], ["TopMetal1", 1151.44, 872.55],
  ["TopMetal1", 1151.44, 932.55], ["TopMetal1", 1151.44, 992.55], ["TopMetal1", 1151.44, 1052.55], ["TopMetal1", 1151.44, 1112.55],
  ["TopMetal1", 1227.04, 32.55], ["TopMetal1", 1227.04, 92.55], ["TopMetal1", 1227.04, 152.55], ["TopMetal1", 1227.04, 212.55],
  ["TopMetal1", 1227.04, 272.55], ["TopMetal1", 1227.04, 332.55], ["TopMetal1", 1227.04, 392.55], ["TopMetal1", 1227.04, 452.55],
  ["TopMetal1", 1227.04, 512.55], ["TopMetal1", 1227.04, 572.55], ["TopMetal1", 1227.04, 632.55], ["TopMetal1", 1227.04, 692.55],
  ["TopMetal1", 1227.04, 752.55], ["TopMetal1", 1227.04, 812.55], ["TopMetal1", 1227.04, 872.55], ["TopMetal1", 1227.04, 932.55],
  ["TopMetal1", 1227.04, 992.55], ["TopMetal1", 1227.04, 1052.55], ["TopMetal1", 1227.04, 1112.55], ["TopMetal1", 1302.64, 32.55],
  ["TopMetal1", 1302.64, 92.55], ["TopMetal1", 1302.64, 152.55], ["TopMetal1", 1302.64, 212.55], ["TopMetal1", 1302.64, 272.55],
  ["TopMetal1", 1302.64, 332.55], ["TopMetal1", 1302.64, 392.55], ["TopMetal1", 1302.64, 452.55], ["TopMetal1", 1302.64, 512.55],
  ["TopMetal1", 1302.64, 572.55], ["TopMetal1", 1302.64, 632.55], ["TopMetal1", 1302.64, 692.55], ["TopMetal1", 1302.64, 752.55],
  ["TopMetal1", 1302.64, 812.55], ["TopMetal1", 1302.64, 872.55], ["TopMetal1", 1302.64, 932.55], ["TopMetal1", 1302.64, 992.55],
  ["TopMetal1", 1302.64, 1052.55], ["TopMetal1", 1302.64, 1112.55], ["TopMetal1", 1378.24, 32.55], ["TopMetal1", 1378.24, 92.55],
  ["TopMetal1", 1378.24, 152.55], ["TopMetal1", 1378.24, 212.55], ["TopMetal1", 1378.24, 272.55], ["TopMetal1", 1378.24, 332.55],
  ["TopMetal1", 1378.24, 392.55], ["TopMetal1", 1378.24, 452.55], ["TopMetal1", 1378.24, 512.55], ["TopMetal1", 1378.24, 572.55],
  ["TopMetal1", 1378.24, 632.55], ["TopMetal1", 1378.24, 692.55], ["TopMetal1", 1378.24, 752.55], ["TopMetal1", 1378.24, 812.55],
  ["TopMetal1", 1378.24, 872.55], ["TopMetal1", 1378.24, 932.55], ["TopMetal1", 1378.24, 992.55], ["TopMetal1", 1378.24, 1052.55],
  ["TopMetal1", 1378.24, 1112.55],
]

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode only bypasses the reset synchronizers, which are in the top; the partition port keeps the chip's scan interface uniform"
