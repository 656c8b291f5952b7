# ============================================================================
# pair_spacing.ys : pairs reach the interpolator one interval apart
# ============================================================================

# Clock gate and SRAM cells as black boxes
read_verilog -lib <<EOT
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
endmodule
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [63:0] A_DIN,
  input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule
EOT

# Partition of the grade, with the interpolator's pair strobe as a port
read_slang --ignore-assertions --ignore-initial -D DFE_MULTIPLIERS=8 \
  rtl/common/dfe_clock_gate.sv rtl/common/dfe_sram_512x32.sv rtl/common/dfe_sram_512x64.sv \
  rtl/common/dfe_sync.sv rtl/partition/bicubic_interpolator.sv rtl/partition/calibration_table.sv \
  rtl/partition/channel_table.sv rtl/partition/crosstalk_filter.sv rtl/partition/dfe_partition.sv \
  rtl/partition/gain_correction.sv rtl/partition/grid_locator.sv rtl/partition/leakage_correction.sv \
  rtl/partition/log_attenuation.sv rtl/partition/partition_input.sv rtl/partition/result_output.sv \
  rtl/partition/scatter_subtraction.sv --top dfe_partition
hierarchy -top dfe_partition
proc
flatten
opt_clean
select -assert-count 1 dfe_partition/w:u_bicubic_interpolator.weight_valid
expose dfe_partition/w:u_bicubic_interpolator.weight_valid

# Check around it, in functional mode
read_verilog -sv tests/formal/pair_spacing_check.sv
hierarchy -top pair_spacing_check
proc
flatten
opt_expr -mux_undef
opt_clean

# Only the logic that drives the check is kept. Gated clocks become
# register enables in clock_enables.py.
