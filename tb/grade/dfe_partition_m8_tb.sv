// ============================================================================
// dfe_partition_m8_tb.sv : partition testbench at eight multipliers
// ============================================================================

module dfe_partition_m8_tb;

  dfe_partition_tb #(
    .MULTIPLIERS (8)
  ) bench ();

endmodule
