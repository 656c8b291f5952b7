# ============================================================================
# top_bus.ys : grade top with free partitions, for the bus proofs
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

# Each net below is driven by a free value in every cycle, which covers
# whatever its real driver can do. The dealer, the east merger's queues and
# return lines and the decoder's word decode stay as they are.
cutpoint w:u_partition*.free_*

# Core reset and flush from the reset control
cutpoint w:core_reset_n w:core_flush

# Core side of the link FIFO
cutpoint w:head_present w:head_word w:fourth_present w:fourth_word

# West collector and output stage
cutpoint w:west_result_ready w:stream_valid w:stream_data w:push_ready

# Scatter estimator
cutpoint w:view_ready w:west_estimate_valid w:west_estimate_value w:east_estimate_valid \
  w:east_estimate_data w:update_done

# Packet state of the decoder, and the merger's drain acknowledgement
cutpoint w:packet_valid w:packet_mask w:packet_table w:packet_start w:packet_count \
  w:packet_aligned w:packet_word
cutpoint w:u_east_merger.drain_acknowledge

# Partition pins and the FIFO's read side, for the checks
expose w:u_partition*.bus_valid w:u_partition*.bus_ready w:u_partition*.bus_kind w:u_partition*.bus_data
expose w:core_reset_n w:read_pop w:head_present w:head_word w:fourth_present w:fourth_word
