# ============================================================================
# dfe_partition.toml : sign-off configuration of the hardened partition
# ============================================================================
include = "signoff/dfe_partition.limits.toml"
design = "designs/dfe_partition.json"

[files]
synth = "build/partition/synth/dfe_partition.v"
def   = "build/partition/final/dfe_partition.def"
gds   = "build/partition/final/dfe_partition.gds"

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
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
