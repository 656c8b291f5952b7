// ============================================================================
// crosstalk_filter.sv : three-tap in-row crosstalk kernel
// ============================================================================

module crosstalk_filter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        pair_valid,
  input  logic        left_present,
  input  logic        neighbour_present,

  input  logic [15:0] left_top,
  input  logic [15:0] centre_top,
  input  logic [15:0] right_top,
  input  logic [15:0] left_bottom,
  input  logic [15:0] centre_bottom,
  input  logic [15:0] right_bottom,

  input  logic [19:0] corrected_top,
  input  logic [19:0] corrected_bottom,

  output logic        filtered_valid,
  output logic [19:0] filtered_top,
  output logic [19:0] filtered_bottom
);

  localparam logic signed [25:0] SAMPLE_MAX = 26'sd1048575;

  // ==========================================================================
  // Stage flags
  // ==========================================================================

  // One multiplier for each layer takes the three taps in turn: left, centre
  // and right. The corrected pair arrives in stage 5 and its neighbour in
  // stage 6, counted from the launch.
  logic [6:0] stage;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage <= 7'd0;
    end else begin
      stage <= {stage[5:0], pair_valid};
    end
  end

  logic load_left;
  logic load_centre;
  logic load_right;
  logic multiply_right;
  logic sum_taps;

  assign load_left      = stage[1];
  assign load_centre    = stage[2];
  assign load_right     = stage[3];
  assign multiply_right = stage[4];
  assign sum_taps       = stage[5];
  assign filtered_valid = stage[6];

  // ==========================================================================
  // Kept left neighbour
  // ==========================================================================

  logic [19:0] kept_top;
  logic [19:0] kept_bottom;
  logic        kept_clk;

  dfe_clock_gate u_kept_gate (
    .clk         (clk_core),
    .enable      (load_centre),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      kept_top    <= 20'd0;
      kept_bottom <= 20'd0;
    end else begin
      kept_top    <= corrected_top;
      kept_bottom <= corrected_bottom;
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // An absent left neighbour is replaced by the pair itself, so its tap is
  // added to the centre tap. An absent right neighbour is replaced by the
  // pair value kept above.
  logic signed [16:0] coefficient_top;
  logic signed [16:0] coefficient_bottom;
  logic        [19:0] operand_top;
  logic        [19:0] operand_bottom;
  logic signed [16:0] centre_sum_top;
  logic signed [16:0] centre_sum_bottom;
  logic               operand_clk;

  assign centre_sum_top    = left_present ? 17'($signed(centre_top)) : $signed(centre_top) + $signed(left_top);
  assign centre_sum_bottom = left_present ? 17'($signed(centre_bottom)) : $signed(centre_bottom) + $signed(left_bottom);

  dfe_clock_gate u_operand_gate (
    .clk         (clk_core),
    .enable      (load_left | load_centre | load_right),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (load_left) begin
      coefficient_top    <= left_present ? 17'($signed(left_top)) : 17'sd0;
      coefficient_bottom <= left_present ? 17'($signed(left_bottom)) : 17'sd0;
      operand_top        <= kept_top;
      operand_bottom     <= kept_bottom;
    end else if (load_centre) begin
      coefficient_top    <= centre_sum_top;
      coefficient_bottom <= centre_sum_bottom;
      operand_top        <= corrected_top;
      operand_bottom     <= corrected_bottom;
    end else begin
      coefficient_top    <= 17'($signed(right_top));
      coefficient_bottom <= 17'($signed(right_bottom));
      operand_top        <= neighbour_present ? corrected_top : kept_top;
      operand_bottom     <= neighbour_present ? corrected_bottom : kept_bottom;
    end
  end

  // ==========================================================================
  // Products and sum
  // ==========================================================================

  // Each product is kept as two partial products, one for each half of the
  // sample, and the adders of the next stage take both.
  logic signed [26:0] product_low_top;
  logic signed [26:0] product_high_top;
  logic signed [26:0] product_low_bottom;
  logic signed [26:0] product_high_bottom;
  logic               product_clk;

  dfe_clock_gate u_product_gate (
    .clk         (clk_core),
    .enable      (load_centre | load_right | multiply_right),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_low_top     <= coefficient_top * $signed({1'b0, operand_top[9:0]});
    product_high_top    <= coefficient_top * $signed({1'b0, operand_top[19:10]});
    product_low_bottom  <= coefficient_bottom * $signed({1'b0, operand_bottom[9:0]});
    product_high_bottom <= coefficient_bottom * $signed({1'b0, operand_bottom[19:10]});
  end

  logic signed [38:0] tap_top;
  logic signed [38:0] tap_bottom;
  logic signed [38:0] partial_top;
  logic signed [38:0] partial_bottom;
  logic               partial_clk;

  assign tap_top    = 39'(product_low_top) + (39'(product_high_top) <<< 10);
  assign tap_bottom = 39'(product_low_bottom) + (39'(product_high_bottom) <<< 10);

  // The rounding constant enters with the first tap.
  dfe_clock_gate u_partial_gate (
    .clk         (clk_core),
    .enable      (load_right | multiply_right),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (load_right) begin
      partial_top    <= tap_top + 39'sd8192;
      partial_bottom <= tap_bottom + 39'sd8192;
    end else begin
      partial_top    <= partial_top + tap_top;
      partial_bottom <= partial_bottom + tap_bottom;
    end
  end

  // ==========================================================================
  // Clamp
  // ==========================================================================

  logic signed [38:0] sum_top;
  logic signed [38:0] sum_bottom;
  logic signed [25:0] shifted_top;
  logic signed [25:0] shifted_bottom;
  logic               filtered_clk;

  assign sum_top        = partial_top + tap_top;
  assign sum_bottom     = partial_bottom + tap_bottom;
  assign shifted_top    = 26'(sum_top >>> 14);
  assign shifted_bottom = 26'(sum_bottom >>> 14);

  dfe_clock_gate u_filtered_gate (
    .clk         (clk_core),
    .enable      (sum_taps),
    .test_enable (scan_en),
    .gated_clk   (filtered_clk)
  );

  always_ff @(posedge filtered_clk) begin
    filtered_top    <= (shifted_top < 0) ? 20'd0 : (shifted_top > SAMPLE_MAX) ? 20'hFFFFF : shifted_top[19:0];
    filtered_bottom <= (shifted_bottom < 0) ? 20'd0 : (shifted_bottom > SAMPLE_MAX) ? 20'hFFFFF : shifted_bottom[19:0];
  end

endmodule
