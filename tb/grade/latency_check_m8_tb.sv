// ============================================================================
// latency_check_m8_tb.sv : latency check at eight multipliers
// ============================================================================

module latency_check_m8_tb;

  latency_check_tb #(
    .MULTIPLIERS (8)
  ) bench ();

endmodule
