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

  localparam logic [22:0] SAMPLE_MAX = 23'd1048575;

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

  // A negative difference always corrects to 0, so only its sign is kept and
  // the product is formed from the 20 bits below it. The product leaves as a
  // sum row and a carry row, without a carry chain, and the adder of the next
  // stage joins the two.
  localparam int PRODUCT_WIDTH = 37;

  function automatic logic [1:0][PRODUCT_WIDTH-1:0] carry_save_product(
    input logic [19:0] sample,
    input logic [15:0] gain
  );
    logic [PRODUCT_WIDTH-1:0] row [16];
    logic [PRODUCT_WIDTH-1:0] first;
    logic [PRODUCT_WIDTH-1:0] second;
    logic [PRODUCT_WIDTH-1:0] third;
    int                       count;
    int                       next;

    for (int index = 0; index < 16; index++) begin
      row[index] = gain[index] ? PRODUCT_WIDTH'(sample) << index : '0;
    end

    // Three rows at a time become a sum row and a carry row.
    count = 16;
    while (count > 2) begin
      next = 0;
      for (int index = 0; index + 2 < count; index += 3) begin
        first         = row[index];
        second        = row[index + 1];
        third         = row[index + 2];
        row[next]     = first ^ second ^ third;
        row[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        next          = next + 2;
      end
      for (int index = count - count % 3; index < count; index++) begin
        row[next] = row[index];
        next      = next + 1;
      end
      count = next;
    end
    return {row[1], row[0]};
  endfunction

  logic                     negative_top;
  logic                     negative_bottom;
  logic [PRODUCT_WIDTH-1:0] product_sum_top;
  logic [PRODUCT_WIDTH-1:0] product_carry_top;
  logic [PRODUCT_WIDTH-1:0] product_sum_bottom;
  logic [PRODUCT_WIDTH-1:0] product_carry_bottom;
  logic                     partial_clk;

  dfe_clock_gate u_partial_gate (
    .clk         (clk_core),
    .enable      (subtract_neighbour | multiply_neighbour),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    negative_top                               <= difference_top[20];
    negative_bottom                            <= difference_bottom[20];
    {product_carry_top, product_sum_top}       <= carry_save_product(difference_top[19:0], gain_top);
    {product_carry_bottom, product_sum_bottom} <= carry_save_product(difference_bottom[19:0], gain_bottom);
  end

  // ==========================================================================
  // Rounding and clamp
  // ==========================================================================

  logic [PRODUCT_WIDTH-1:0] product_top;
  logic [PRODUCT_WIDTH-1:0] product_bottom;
  logic [22:0]              rounded_top;
  logic [22:0]              rounded_bottom;
  logic [13:0]              unused_top;
  logic [13:0]              unused_bottom;

  assign product_top                    = product_sum_top + product_carry_top + PRODUCT_WIDTH'(8192);
  assign product_bottom                 = product_sum_bottom + product_carry_bottom + PRODUCT_WIDTH'(8192);
  assign {rounded_top, unused_top}       = product_top;
  assign {rounded_bottom, unused_bottom} = product_bottom;

  assign corrected_top    = negative_top ? 20'd0 : (rounded_top > SAMPLE_MAX) ? 20'hFFFFF : rounded_top[19:0];
  assign corrected_bottom = negative_bottom ? 20'd0 : (rounded_bottom > SAMPLE_MAX) ? 20'hFFFFF : rounded_bottom[19:0];

endmodule
