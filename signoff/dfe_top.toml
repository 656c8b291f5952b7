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
