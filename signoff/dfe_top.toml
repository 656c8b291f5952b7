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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
