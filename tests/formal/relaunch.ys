# ============================================================================
# relaunch.ys : partition input stage of the grade, relaunch as a port
# ============================================================================

# Clock gate cell as a black box
read_verilog -lib <<EOT
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
EOT

# Input stage at 8 multipliers, with its relaunch strobe and result credits
# as ports
read_slang --ignore-assertions --ignore-initial -G MULTIPLIERS=8 \
  rtl/common/dfe_clock_gate.sv rtl/partition/partition_input.sv --top partition_input
hierarchy -top partition_input
proc
select -assert-count 1 partition_input/w:relaunch
select -assert-count 1 partition_input/w:credits
expose w:relaunch w:credits
