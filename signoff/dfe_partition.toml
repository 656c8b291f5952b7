# ============================================================================
# dfe_partition.toml : sign-off configuration of the hardened partition
# ============================================================================
include = ["signoff/dfe_partition.limits.toml", "signoff/dfe_partition.power.toml"]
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
# Partition bench
# ----------------------------------------------------------------------------
# At the top every neighbour beat follows its pair beat in the next cycle,
# so the partition's relaunch of a pair whose neighbour beat comes later,
# and bus_ready while it waits, are reached only by driving the bus directly.
[[extra_bench]]
top       = "dfe_partition_tb"
files     = ["tb/dfe_partition_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=neighbour", "+test=neighbour +seed=2", "+test=resets", "+test=resets +seed=2"]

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
# Each plants one fault in the checked layout, constraints or settings of the
# copy (tests/faults/NAME.tcl), and the own check, or the equivalence of the
# placed netlist, must then fail on it. The layout files that they read are
# named, so that the copy holds them.
[[fault]]
name    = "partition_bank_flipped"
build   = "make -s plant-partition_bank_flipped"
command = "make -s floorplan-partition"
says    = "FAIL  middle_row "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.def"]

[[fault]]
name    = "partition_table_moved"
build   = "make -s plant-partition_table_moved"
command = "make -s floorplan-partition"
says    = "FAIL  channel_table "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.def"]

[[fault]]
name    = "partition_pin_north"
build   = "make -s plant-partition_pin_north"
command = "make -s floorplan-partition"
says    = "FAIL  pins "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.def"]

[[fault]]
name    = "partition_pin_high"
build   = "make -s plant-partition_pin_high"
command = "make -s floorplan-partition"
says    = "FAIL  signal_layers "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.def"]

[[fault]]
name    = "partition_layer_setting"
build   = "make -s plant-partition_layer_setting"
command = "make -s floorplan-partition"
says    = "FAIL  layer_setting "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.def"]

[[fault]]
name    = "partition_extra_cells"
build   = "make -s plant-partition_extra_cells"
command = "make -s floorplan-partition"
says    = "FAIL  utilization "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.def"]

[[fault]]
name    = "partition_plain_register"
build   = "make -s plant-partition_plain_register"
command = "make -s floorplan-partition"
says    = "FAIL  scan_registers "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.def"]

[[fault]]
name    = "partition_chain_cut"
build   = "make -s plant-partition_chain_cut"
command = "make -s floorplan-partition"
says    = "FAIL  chain_1 "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.def"]

[[fault]]
name    = "partition_synchronizer_tail"
build   = "make -s plant-partition_synchronizer_tail"
command = "make -s floorplan-partition"
says    = "FAIL  chain_0 "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.def"]

[[fault]]
name    = "partition_missing_def"
build   = "make -s plant-partition_missing_def"
command = "make -s floorplan-partition"
says    = "FAIL  inputs "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.def"]

[[fault]]
name    = "placed_macro_overlap"
build   = "make -s plant-placed_macro_overlap"
command = "make -s placed-checks-partition"
says    = "FAIL  macros "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.odb", "build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.sdc"]

[[fault]]
name    = "placed_supply_open"
build   = "make -s plant-placed_supply_open"
command = "make -s placed-checks-partition"
says    = "FAIL  supply_pins "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.odb", "build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.sdc"]

[[fault]]
name    = "placed_input_delay"
build   = "make -s plant-placed_input_delay"
command = "make -s placed-checks-partition"
says    = "FAIL  endpoints "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.odb", "build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.sdc"]

[[fault]]
name    = "placed_unmatched_port"
build   = "make -s plant-placed_unmatched_port"
command = "make -s placed-checks-partition"
says    = "FAIL  mode_sdc "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.odb", "build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.sdc"]

[[fault]]
name    = "placed_flow_warning"
build   = "make -s plant-placed_flow_warning"
command = "make -s placed-checks-partition"
says    = "FAIL  flow_sdc_warnings "
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.odb", "build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.sdc"]

[[fault]]
name    = "placed_gate_swapped"
build   = "make -s plant-placed_gate_swapped"
command = "make -s partition-stage-equivalence"
says    = "Verdict: NOT-EQUIVALENT"
needs   = ["build/partition/results/ihp-sg13g2/dfe_partition/base/1_synth.odb", "build/partition/results/ihp-sg13g2/dfe_partition/base/3_place.odb"]

# A scan flop held out of shift by its enable must fail the shift of its chain.
[[fault]]
name    = "partition_scan_enable_open"
build   = "make -s plant-partition_scan_enable_open"
command = "make -s scan-shift-partition"
says    = "SCAN FAIL"
needs   = ["build/partition/final/dfe_partition.v"]

# Hold cells swapped to 16x buffers must exceed the hold-cell area limit.
[[fault]]
name    = "partition_hold_upsized"
build   = "make -s plant-partition_hold_upsized"
command = "make -s hold-buffers-partition"
says    = "FAIL  hold_area "
needs   = ["build/partition/final/dfe_partition.def"]

[[fault]]
name    = "kit_top_metal_scaled"
build   = "make -s kit-update && tclsh tests/faults/kit_top_metal_scaled.tcl build/kit_update"
command = "make -s kit-check"
says    = "FAIL  rules_signoff "
needs   = [
  "build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
  "build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p35V_125C.lib",
  "build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
  "build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p50V_25C.lib",
  "build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
  "build/kit_update/platform/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p65V_m40C.lib",
]
