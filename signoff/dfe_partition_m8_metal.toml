# ============================================================================
# dfe_partition_m8_metal.toml : metal-only revision of the grade partition
# ============================================================================
include = ["signoff/dfe_partition_m8.limits.toml", "signoff/dfe_partition_m8.power.toml"]
design  = "designs/dfe_partition_m8_metal.json"
name    = "dfe_partition_m8_metal"

# The grade is built on the updated kit from synthesis on.
[vars]
build = "build/partition_m8_metal"

[files]
synth = "$build/synth/dfe_partition.v"
def   = "$build/final/dfe_partition.def"
gds   = "$build/final/dfe_partition.gds"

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
# Partition bench
# ----------------------------------------------------------------------------
# The partition's own bus bench at eight multipliers, which alone reaches
# the relaunch of a pair whose neighbour beat comes late.
[[extra_bench]]
top       = "dfe_partition_m8_tb"
files     = ["tb/dfe_partition_tb.sv", "tb/grade/dfe_partition_m8_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=neighbour", "+test=neighbour +seed=2", "+test=resets", "+test=resets +seed=2"]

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
# The grade top's feed points are generated into dfe_partition_m8.power.toml
# (make feed-points-m8) from both grade levels' power grids and the grade
# top's partition rows.

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode only bypasses the reset synchronizers, which are in the top; the partition port keeps the chip's scan interface uniform"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# A metal-only revision: every cell of the base stays the same cell in the
# same place, fill included, and only the changed nets are routed again, on
# Metal1 to Metal4. Metal5 and TopMetal1 carry the long signal nets and the
# supply straps, and they and their vias keep their masks.
[frozen]
start  = "$build/start.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1"]
reason = "the revision rebuilds bit 0 of both path lengths from spare cells at the clamp's inputs and routes only the nets whose pins changed, below Metal5"

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# A register outside bits 0 and 16 in the comparison's report must fail the
# changed-register check, and Metal5 on the clamp's inner bit-0 net, which
# the edit routes again whole, must stop the edit.
[[fault]]
name    = "metal_register_outside"
build   = "python3 tests/faults/metal_register_outside.py build/partition_m8_metal/compare/equivalence_base/report.json"
command = "make -s partition_m8_metal-registers"
says    = "FAIL  revised_bits"
needs   = ["build/partition_m8_metal/compare/equivalence_base/report.json", "build/partition_m8_metal/synth/dfe_partition.v"]

[[fault]]
name    = "metal_held_layer"
build   = "tclsh tests/faults/metal_held_layer.tcl build/partition_m8_metal/start.def"
command = "make -s partition_m8_metal-edit"
says    = "FAIL  layers"
needs   = ["build/partition_m8_metal/start.def", "build/partition_m8_metal/registers.txt",
           "build/kit_update/platform/ihp-sg13g2/lef/sg13g2_tech.lef",
           "build/kit_update/platform/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
