// ============================================================================
// dfe_top_m8_tb.sv : top testbench at eight multipliers
// ============================================================================

module dfe_top_m8_tb;

  dfe_top_tb #(
    .MULTIPLIERS (8)
  ) bench ();

endmodule
