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
