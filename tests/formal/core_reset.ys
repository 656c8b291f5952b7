# ============================================================================
# core_reset.ys : grade top with free partitions, both clocks kept
# ============================================================================

# Clock gate cell as a black box
read_verilog -lib <<EOT
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
EOT

# Top of the grade, with every partition's outputs left free
read_slang --ignore-assertions --ignore-initial --allow-use-before-declare -D DFE_MULTIPLIERS=8 \
  rtl/common/dfe_clock_gate.sv rtl/common/dfe_sync.sv rtl/top/dfe_top.sv rtl/top/east_merger.sv \
  rtl/top/link_fifo.sv rtl/top/output_stage.sv rtl/top/pair_dealer.sv rtl/top/reset_control.sv \
  rtl/top/scatter_estimator.sv rtl/top/stream_decoder.sv rtl/top/west_collector.sv \
  tests/formal/free_partition.sv --top dfe_top
hierarchy -top dfe_top
proc
cutpoint w:u_partition*.free_*

# Reset pin of every partition, for the check
expose w:u_partition*.rst_core_n
