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
# Port budgets
# ----------------------------------------------------------------------------
# The top reaches every partition pin from a register in its west strip or
# east column, so each side of a port gets about half of the core period.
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
