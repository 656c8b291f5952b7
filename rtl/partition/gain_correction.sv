// ============================================================================
// gain_correction.sv : offset subtraction and gain for both layers
// ============================================================================

module gain_correction (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        pair_valid,
  input  logic [19:0] pair_top,
  input  logic [19:0] pair_bottom,
  input  logic [19:0] neighbour_top,
  input  logic [19:0] neighbour_bottom,
  input  logic [63:0] entry,

  output logic [19:0] corrected_top,
  output logic [19:0] corrected_bottom
);

  localparam logic signed [23:0] SAMPLE_MAX = 24'sd1048575;

  // ==========================================================================
  // Stage flags
  // ==========================================================================

  // The pair and then its right neighbour pass through the same subtractor
  // and multiplier, one cycle apart, following the two table reads.
  logic subtract_own;
  logic subtract_neighbour;
  logic multiply_neighbour;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      subtract_own       <= 1'b0;
      subtract_neighbour <= 1'b0;
      multiply_neighbour <= 1'b0;
    end else begin
      subtract_own       <= pair_valid;
      subtract_neighbour <= subtract_own;
      multiply_neighbour <= subtract_neighbour;
    end
  end

  // ==========================================================================
  // Offset subtraction
  // ==========================================================================

  logic signed [20:0] difference_top;
  logic signed [20:0] difference_bottom;
  logic        [15:0] gain_top;
  logic        [15:0] gain_bottom;
  logic        [19:0] sample_top;
  logic        [19:0] sample_bottom;
  logic               difference_clk;

  assign sample_top    = subtract_neighbour ? neighbour_top : pair_top;
  assign sample_bottom = subtract_neighbour ? neighbour_bottom : pair_bottom;

  dfe_clock_gate u_difference_gate (
    .clk         (clk_core),
    .enable      (subtract_own | subtract_neighbour),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_top    <= $signed({1'b0, sample_top}) - $signed({5'd0, entry[63:48]});
    difference_bottom <= $signed({1'b0, sample_bottom}) - $signed({5'd0, entry[31:16]});
    gain_top          <= entry[47:32];
    gain_bottom       <= entry[15:0];
  end

  // ==========================================================================
  // Gain
  // ==========================================================================

  // The product is kept as two partial products, one for each byte of the
  // gain, so that the multiplier and the final adder fall in separate stages.
  logic signed [28:0] partial_low_top;
  logic signed [28:0] partial_high_top;
  logic signed [28:0] partial_low_bottom;
  logic signed [28:0] partial_high_bottom;
  logic               partial_clk;

  dfe_clock_gate u_partial_gate (
    .clk         (clk_core),
    .enable      (subtract_neighbour | multiply_neighbour),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low_top     <= difference_top * $signed({1'b0, gain_top[7:0]});
    partial_high_top    <= difference_top * $signed({1'b0, gain_top[15:8]});
    partial_low_bottom  <= difference_bottom * $signed({1'b0, gain_bottom[7:0]});
    partial_high_bottom <= difference_bottom * $signed({1'b0, gain_bottom[15:8]});
  end

  // ==========================================================================
  // Rounding and clamp
  // ==========================================================================

  logic signed [37:0] product_top;
  logic signed [37:0] product_bottom;
  logic signed [23:0] rounded_top;
  logic signed [23:0] rounded_bottom;

  assign product_top    = 38'(partial_low_top) + (38'(partial_high_top) <<< 8) + 38'sd8192;
  assign product_bottom = 38'(partial_low_bottom) + (38'(partial_high_bottom) <<< 8) + 38'sd8192;
  assign rounded_top    = 24'(product_top >>> 14);
  assign rounded_bottom = 24'(product_bottom >>> 14);

  assign corrected_top    = (rounded_top < 0) ? 20'd0 : (rounded_top > SAMPLE_MAX) ? 20'hFFFFF : rounded_top[19:0];
  assign corrected_bottom = (rounded_bottom < 0) ? 20'd0 : (rounded_bottom > SAMPLE_MAX) ? 20'hFFFFF : rounded_bottom[19:0];

endmodule
