# ============================================================================
# dfe_partition_eco.toml : partition after the kit-update ECO
# ============================================================================
include = ["signoff/dfe_partition.limits.toml", "signoff/dfe_partition.power.toml"]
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
# Partition bench
# ----------------------------------------------------------------------------
# The frozen configuration's bench on the partition's own bus, which alone
# reaches the relaunch of a pair whose neighbour beat comes late.
[[extra_bench]]
top       = "dfe_partition_tb"
files     = ["tb/dfe_partition_tb.sv"]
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
# The top's feed points are generated into dfe_partition.power.toml
# (make feed-points) from both levels' power grids.

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode only bypasses the reset synchronizers, which are in the top; the partition port keeps the chip's scan interface uniform"

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# One SRAM moved by a site, and one pin moved by a track, in the ECO's DEF
# must each fail the identity check against the frozen DEF.
[[fault]]
name    = "eco_sram_moved"
build   = "tclsh tests/faults/eco_sram_moved.tcl build/partition_eco/dfe_partition.def"
command = "make -s eco-identity-partition"
says    = "FAIL  macro"
needs   = ["build/partition/final/dfe_partition.def", "build/partition_eco/dfe_partition.def"]

[[fault]]
name    = "eco_pin_moved"
build   = "tclsh tests/faults/eco_pin_moved.tcl build/partition_eco/dfe_partition.def"
command = "make -s eco-identity-partition"
says    = "FAIL  pins"
needs   = ["build/partition/final/dfe_partition.def", "build/partition_eco/dfe_partition.def"]
