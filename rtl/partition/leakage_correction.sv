// ============================================================================
// leakage_correction.sv : cross-layer leakage products
// ============================================================================

module leakage_correction (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        filtered_valid,
  input  logic [19:0] filtered_top,
  input  logic [19:0] filtered_bottom,
  input  logic [15:0] leakage_into_top,
  input  logic [15:0] leakage_into_bottom,

  output logic        leakage_valid,
  output logic [25:0] leakage_low_top,
  output logic [25:0] leakage_high_top,
  output logic [25:0] leakage_low_bottom,
  output logic [25:0] leakage_high_bottom
);

  // ==========================================================================
  // Leakage products
  // ==========================================================================

  // Each layer loses a share of the other layer's filtered sample. The
  // product leaves as two partial products, one for each half of the
  // sample. Their sum, the rounding and the clamped subtraction are formed
  // in the scatter subtraction stage, in one adder with its own subtraction.
  logic product_clk;

  dfe_clock_gate u_product_gate (
    .clk         (clk_core),
    .enable      (filtered_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    leakage_low_top     <= leakage_into_top * filtered_bottom[9:0];
    leakage_high_top    <= leakage_into_top * filtered_bottom[19:10];
    leakage_low_bottom  <= leakage_into_bottom * filtered_top[9:0];
    leakage_high_bottom <= leakage_into_bottom * filtered_top[19:10];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      leakage_valid <= 1'b0;
    end else begin
      leakage_valid <= filtered_valid;
    end
  end

endmodule
