// ============================================================================
// crosstalk_filter.sv : three-tap in-row crosstalk kernel
// ============================================================================

module crosstalk_filter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        pair_valid,
  input  logic        coefficient_update,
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

  input  logic        leakage_select,
  input  logic [15:0] leakage_coefficient_top,
  input  logic [15:0] leakage_coefficient_bottom,

  output logic        filtered_valid,
  output logic [19:0] filtered_top,
  output logic [19:0] filtered_bottom,

  output logic [37:0] leakage_sum_top,
  output logic [37:0] leakage_carry_top,
  output logic [37:0] leakage_sum_bottom,
  output logic [37:0] leakage_carry_bottom
);

  localparam logic signed [25:0] SAMPLE_MAX = 26'sd1048575;

  // ==========================================================================
  // Stage flags
  // ==========================================================================

  // One multiplier for each layer takes the three taps in turn: left, centre
  // and right, and then the leakage product. The corrected pair arrives in
  // stage 5 and its neighbour in stage 6, counted from the launch.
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

  // Gates of registers with a reset stay open in reset, so that the reset
  // acts at a clock edge from any start state
  dfe_clock_gate u_kept_gate (
    .clk         (clk_core),
    .enable      (load_centre | ~rst_core_n),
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
  // Coefficient copies
  // ==========================================================================

  // The coefficient registers lie in the west column, so the operand
  // registers load from local copies. The coefficients change only while no
  // pair is in flight, and the copies follow them one cycle after each write.
  // An absent left neighbour is replaced by the pair itself, which adds its
  // tap to the centre tap, so that sum is copied as well.
  logic signed [15:0] left_top_copy;
  logic signed [15:0] centre_top_copy;
  logic signed [16:0] centre_left_top_copy;
  logic signed [15:0] right_top_copy;
  logic signed [15:0] left_bottom_copy;
  logic signed [15:0] centre_bottom_copy;
  logic signed [16:0] centre_left_bottom_copy;
  logic signed [15:0] right_bottom_copy;
  logic               copy_clk;

  dfe_clock_gate u_copy_gate (
    .clk         (clk_core),
    .enable      (coefficient_update),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    left_top_copy           <= left_top;
    centre_top_copy         <= centre_top;
    centre_left_top_copy    <= $signed(centre_top) + $signed(left_top);
    right_top_copy          <= right_top;
    left_bottom_copy        <= left_bottom;
    centre_bottom_copy      <= centre_bottom;
    centre_left_bottom_copy <= $signed(centre_bottom) + $signed(left_bottom);
    right_bottom_copy       <= right_bottom;
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // An absent right neighbour is replaced by the pair value kept above.
  logic signed [16:0] coefficient_top;
  logic signed [16:0] coefficient_bottom;
  logic        [19:0] operand_top;
  logic        [19:0] operand_bottom;
  logic signed [16:0] centre_sum_top;
  logic signed [16:0] centre_sum_bottom;
  logic               operand_clk;

  assign centre_sum_top    = left_present ? 17'(centre_top_copy) : centre_left_top_copy;
  assign centre_sum_bottom = left_present ? 17'(centre_bottom_copy) : centre_left_bottom_copy;

  dfe_clock_gate u_operand_gate (
    .clk         (clk_core),
    .enable      (load_left | load_centre | load_right),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (load_left) begin
      coefficient_top    <= left_present ? 17'(left_top_copy) : 17'sd0;
      coefficient_bottom <= left_present ? 17'(left_bottom_copy) : 17'sd0;
      operand_top        <= kept_top;
      operand_bottom     <= kept_bottom;
    end else if (load_centre) begin
      coefficient_top    <= centre_sum_top;
      coefficient_bottom <= centre_sum_bottom;
      operand_top        <= corrected_top;
      operand_bottom     <= corrected_bottom;
    end else begin
      coefficient_top    <= 17'(right_top_copy);
      coefficient_bottom <= 17'(right_bottom_copy);
      operand_top        <= neighbour_present ? corrected_top : kept_top;
      operand_bottom     <= neighbour_present ? corrected_bottom : kept_bottom;
    end
  end

  // ==========================================================================
  // Products and sum
  // ==========================================================================

  // Each product leaves as a sum row and a carry row, without a carry chain,
  // and the adders of the next stage take both. The rows are added modulo
  // 2^39, the width of the sum, which holds every sum exactly. The top bit
  // of the coefficient weighs -2^16, so its row is complemented and the
  // constant row corrects for that. Once the filtered samples are held, the
  // multipliers are free again and form the leakage products of the other
  // layer's filtered sample, which leave to the scatter subtraction.
  localparam int TAP_WIDTH = 39;

  function automatic logic [1:0][TAP_WIDTH-1:0] carry_save_product(
    input logic [16:0] coefficient,
    input logic [19:0] operand
  );
    logic [TAP_WIDTH-1:0] row [18];
    logic [TAP_WIDTH-1:0] first;
    logic [TAP_WIDTH-1:0] second;
    logic [TAP_WIDTH-1:0] third;
    logic [19:0]          negative;
    int                   count;
    int                   next;

    for (int index = 0; index < 16; index++) begin
      row[index] = coefficient[index] ? TAP_WIDTH'(operand) << index : '0;
    end
    negative = ~({20{coefficient[16]}} & operand);
    row[16]  = TAP_WIDTH'(negative) << 16;
    row[17]  = -(TAP_WIDTH'(20'hFFFFF) << 16);

    // Three rows at a time become a sum row and a carry row.
    count = 18;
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

  logic [16:0]          multiplicand_top;
  logic [19:0]          multiplier_top;
  logic [16:0]          multiplicand_bottom;
  logic [19:0]          multiplier_bottom;
  logic [TAP_WIDTH-1:0] product_sum_top;
  logic [TAP_WIDTH-1:0] product_carry_top;
  logic [TAP_WIDTH-1:0] product_sum_bottom;
  logic [TAP_WIDTH-1:0] product_carry_bottom;
  logic                 product_clk;

  assign multiplicand_top    = leakage_select ? {1'b0, leakage_coefficient_top} : coefficient_top;
  assign multiplier_top      = leakage_select ? filtered_bottom : operand_top;
  assign multiplicand_bottom = leakage_select ? {1'b0, leakage_coefficient_bottom} : coefficient_bottom;
  assign multiplier_bottom   = leakage_select ? filtered_top : operand_bottom;

  dfe_clock_gate u_product_gate (
    .clk         (clk_core),
    .enable      (load_centre | load_right | multiply_right | leakage_select),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    {product_carry_top, product_sum_top}       <= carry_save_product(multiplicand_top, multiplier_top);
    {product_carry_bottom, product_sum_bottom} <= carry_save_product(multiplicand_bottom, multiplier_bottom);
  end

  // The next pair's first tap is written at the end of the cycle after the
  // leakage products at the earliest, five cycles after this pair's, so the
  // products hold while the scatter subtraction takes them.
  assign leakage_sum_top      = product_sum_top[37:0];
  assign leakage_carry_top    = product_carry_top[37:0];
  assign leakage_sum_bottom   = product_sum_bottom[37:0];
  assign leakage_carry_bottom = product_carry_bottom[37:0];

  logic signed [38:0] partial_top;
  logic signed [38:0] partial_bottom;
  logic               partial_clk;

  // The rounding constant enters with the first tap.
  dfe_clock_gate u_partial_gate (
    .clk         (clk_core),
    .enable      (load_right | multiply_right),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (load_right) begin
      partial_top    <= product_sum_top + product_carry_top + 39'sd8192;
      partial_bottom <= product_sum_bottom + product_carry_bottom + 39'sd8192;
    end else begin
      partial_top    <= partial_top + product_sum_top + product_carry_top;
      partial_bottom <= partial_bottom + product_sum_bottom + product_carry_bottom;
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

  assign sum_top        = partial_top + product_sum_top + product_carry_top;
  assign sum_bottom     = partial_bottom + product_sum_bottom + product_carry_bottom;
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

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  // The copies are current whenever a pair loads its operands.
  // verilator lint_off SYNCASYNCNET
  property copies_current;
    @(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      (load_left | load_centre | load_right) |-> (left_top_copy == left_top
                                                   && centre_top_copy == centre_top
                                                   && right_top_copy == right_top
                                                   && left_bottom_copy == left_bottom
                                                   && centre_bottom_copy == centre_bottom
                                                   && right_bottom_copy == right_bottom);
  endproperty

  assert property (copies_current);

  // The next pair's taps come at least five cycles after this pair's, so they
  // never meet the leakage products on the multipliers.
  property leakage_alone;
    @(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      leakage_select |-> !(load_centre | load_right | multiply_right);
  endproperty

  assert property (leakage_alone);
  // verilator lint_on SYNCASYNCNET

endmodule
