// ============================================================================
// grid_locator.sv : calibration grid position, window and weights
// ============================================================================

module grid_locator (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             attenuation_valid,
  input  logic [16:0]      attenuation_top,
  input  logic [16:0]      attenuation_bottom,
  input  logic [15:0]      scale_x,
  input  logic [19:0]      offset_x,
  input  logic [15:0]      scale_y,
  input  logic [19:0]      offset_y,
  input  logic             coefficient_update,
  output logic             window_valid,
  output logic [5:0]       window_start_x,
  output logic [4:0]       window_start_y,
  output logic             weight_valid,
  output logic [3:0][13:0] weight_x,
  output logic [3:0][13:0] weight_y,
  output logic             weight_odd_x,
  output logic             weight_odd_y
);

  localparam logic [17:0] LIMIT_X = 18'(63 * 4096 - 1);
  localparam logic [16:0] LIMIT_Y = 17'(31 * 4096 - 1);

  // ==========================================================================
  // Slot weights of one axis
  // ==========================================================================
  // Catmull-Rom weights in Q.12, with the taps that fall outside the table
  // folded into the edge node of the window.
  function automatic logic [3:0][13:0] slot_weights(
    input logic [11:0] fraction,
    input logic [11:0] square,
    input logic [11:0] cube,
    input logic        edge_low,
    input logic        edge_high
  );
    logic signed [15:0] t1;
    logic signed [15:0] t2;
    logic signed [15:0] t3;
    logic signed [15:0] sum_a;
    logic signed [15:0] sum_b;
    logic signed [15:0] sum_c;
    logic signed [15:0] sum_d;
    logic signed [13:0] weight_a;
    logic signed [13:0] weight_b;
    logic signed [13:0] weight_c;
    logic signed [13:0] weight_d;
    logic signed [13:0] fold_low;
    logic signed [13:0] fold_high;
    logic [3:0][13:0]   slot;

    t1 = $signed({4'b0000, fraction});
    t2 = $signed({4'b0000, square});
    t3 = $signed({4'b0000, cube});

    sum_a = (t2 <<< 1) - t3 - t1;
    sum_b = (t3 <<< 1) + t3 - (t2 <<< 2) - t2 + 16'sd8192;
    sum_c = (t2 <<< 2) - (t3 <<< 1) - t3 + t1;
    sum_d = t3 - t2;

    weight_a = 14'(sum_a >>> 1);
    weight_b = 14'(sum_b >>> 1);
    weight_c = 14'(sum_c >>> 1);
    weight_d = 14'(sum_d >>> 1);

    fold_low  = weight_a + weight_b;
    fold_high = weight_c + weight_d;

    if (edge_low) begin
      slot[0] = fold_low;
      slot[1] = weight_c;
      slot[2] = weight_d;
      slot[3] = '0;
    end else if (edge_high) begin
      slot[0] = '0;
      slot[1] = weight_a;
      slot[2] = weight_b;
      slot[3] = fold_high;
    end else begin
      slot[0] = weight_a;
      slot[1] = weight_b;
      slot[2] = weight_c;
      slot[3] = weight_d;
    end
    return slot;
  endfunction

  // ==========================================================================
  // Stage tokens
  // ==========================================================================
  logic [5:1] stage_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], attenuation_valid};
    end
  end

  // stage_valid[k] is high in cycle k of a pair. The short-axis weights hold
  // from weight_valid on, and the long-axis weights from the cycle after.
  assign window_valid = stage_valid[2];
  assign weight_valid = stage_valid[5];

  // ==========================================================================
  // Coefficient copies
  // ==========================================================================
  // The coefficient registers lie in the west column, far from here, so the
  // multipliers and the clamps take local copies. The coefficients change
  // only while no pair is in flight, and the copies follow them one cycle
  // after each write, long before the next pair arrives.
  logic        clock_copy;
  logic [15:0] scale_x_copy;
  logic [19:0] offset_x_copy;
  logic [15:0] scale_y_copy;
  logic [19:0] offset_y_copy;

  dfe_clock_gate u_gate_copy (
    .clk         (clk_core),
    .enable      (coefficient_update),
    .test_enable (scan_en),
    .gated_clk   (clock_copy)
  );

  always_ff @(posedge clock_copy) begin
    scale_x_copy  <= scale_x;
    offset_x_copy <= offset_x;
    scale_y_copy  <= scale_y;
    offset_y_copy <= offset_y;
  end

  // ==========================================================================
  // Stage 1: scale
  // ==========================================================================
  logic        clock_scale;
  logic [20:0] scaled_x;
  logic [20:0] scaled_y;
  logic [11:0] unused_scaled_x;
  logic [11:0] unused_scaled_y;
  logic [20:0] product_x;
  logic [20:0] product_y;

  dfe_clock_gate u_gate_scale (
    .clk         (clk_core),
    .enable      (attenuation_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_scale)
  );

  assign {scaled_x, unused_scaled_x} = attenuation_top * scale_x_copy;
  assign {scaled_y, unused_scaled_y} = attenuation_bottom * scale_y_copy;

  always_ff @(posedge clock_scale) begin
    product_x <= scaled_x;
    product_y <= scaled_y;
  end

  // ==========================================================================
  // Stage 2: offset, clamp and window start
  // ==========================================================================
  // The window start clamp(i0 - 1, 0, 60) equals clamp((sum - 4096) >> 12, 0,
  // 60), so it comes from an adder of its own rather than from the clamped
  // node index.
  logic signed [21:0] sum_x;
  logic signed [21:0] sum_y;
  logic signed [21:0] start_sum_x;
  logic signed [21:0] start_sum_y;
  logic [17:0]        position_x;
  logic [16:0]        position_y;
  logic [5:0]         start_x;
  logic [4:0]         start_y;

  assign sum_x       = $signed({1'b0, product_x}) + $signed({{2{offset_x_copy[19]}}, offset_x_copy});
  assign sum_y       = $signed({1'b0, product_y}) + $signed({{2{offset_y_copy[19]}}, offset_y_copy});
  assign start_sum_x = $signed({1'b0, product_x}) + $signed({{2{offset_x_copy[19]}}, offset_x_copy}) - 22'sd4096;
  assign start_sum_y = $signed({1'b0, product_y}) + $signed({{2{offset_y_copy[19]}}, offset_y_copy}) - 22'sd4096;

  always_comb begin
    if (sum_x < 0) begin
      position_x = '0;
    end else if (sum_x > $signed({4'b0000, LIMIT_X})) begin
      position_x = LIMIT_X;
    end else begin
      position_x = sum_x[17:0];
    end

    if (sum_y < 0) begin
      position_y = '0;
    end else if (sum_y > $signed({5'b00000, LIMIT_Y})) begin
      position_y = LIMIT_Y;
    end else begin
      position_y = sum_y[16:0];
    end

    if (start_sum_x < 0) begin
      start_x = 6'd0;
    end else if (start_sum_x[20:12] >= 9'd60) begin
      start_x = 6'd60;
    end else begin
      start_x = start_sum_x[17:12];
    end

    if (start_sum_y < 0) begin
      start_y = 5'd0;
    end else if (start_sum_y[20:12] >= 9'd28) begin
      start_y = 5'd28;
    end else begin
      start_y = start_sum_y[16:12];
    end
  end

  logic        clock_position;
  logic [11:0] fraction_x_hold;
  logic [3:0]  edges;

  dfe_clock_gate u_gate_position (
    .clk         (clk_core),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clock_position)
  );

  always_ff @(posedge clock_position) begin
    window_start_x  <= start_x;
    window_start_y  <= start_y;
    fraction_x_hold <= position_x[11:0];
    edges           <= {position_x[17:12] == 6'd0, position_x[17:12] == 6'd62,
                        position_y[16:12] == 5'd0, position_y[16:12] == 5'd30};
  end

  // ==========================================================================
  // Fraction powers
  // ==========================================================================
  // The two axes share one squarer, one cube multiplier and one weight
  // former. The short axis goes first, one cycle ahead of the long axis,
  // because the row pass needs its weights first. The stage registers below
  // hold the short axis in the first cycle of each pair and the long axis in
  // the second.
  logic        clock_fraction;
  logic [11:0] fraction;

  dfe_clock_gate u_gate_fraction (
    .clk         (clk_core),
    .enable      (stage_valid[1] | stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clock_fraction)
  );

  always_ff @(posedge clock_fraction) begin
    fraction <= stage_valid[1] ? position_y[11:0] : fraction_x_hold;
  end

  logic        clock_square;
  logic [11:0] square_product;
  logic [11:0] unused_square_product;
  logic [11:0] square;
  logic [11:0] fraction_3;

  dfe_clock_gate u_gate_square (
    .clk         (clk_core),
    .enable      (stage_valid[2] | stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clock_square)
  );

  assign {square_product, unused_square_product} = fraction * fraction;

  always_ff @(posedge clock_square) begin
    square     <= square_product;
    fraction_3 <= fraction;
  end

  logic        clock_cube;
  logic [11:0] cube_product;
  logic [11:0] unused_cube_product;
  logic [11:0] cube;
  logic [11:0] square_4;
  logic [11:0] fraction_4;

  dfe_clock_gate u_gate_cube (
    .clk         (clk_core),
    .enable      (stage_valid[3] | stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clock_cube)
  );

  assign {cube_product, unused_cube_product} = square * fraction_3;

  always_ff @(posedge clock_cube) begin
    cube       <= cube_product;
    square_4   <= square;
    fraction_4 <= fraction_3;
  end

  // ==========================================================================
  // Slot weights
  // ==========================================================================
  logic             clock_weight_y;
  logic             clock_weight_x;
  logic             edge_low;
  logic             edge_high;
  logic [3:0][13:0] slot;

  assign edge_low  = stage_valid[4] ? edges[1] : edges[3];
  assign edge_high = stage_valid[4] ? edges[0] : edges[2];
  assign slot      = slot_weights(fraction_4, square_4, cube, edge_low, edge_high);

  dfe_clock_gate u_gate_weight_y (
    .clk         (clk_core),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clock_weight_y)
  );

  always_ff @(posedge clock_weight_y) begin
    weight_y     <= slot;
    weight_odd_y <= window_start_y[0];
  end

  dfe_clock_gate u_gate_weight_x (
    .clk         (clk_core),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clock_weight_x)
  );

  always_ff @(posedge clock_weight_x) begin
    weight_x     <= slot;
    weight_odd_x <= window_start_x[0];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  // The copies are current whenever a pair uses them.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    (attenuation_valid || stage_valid[1]) |-> (scale_x_copy == scale_x && offset_x_copy == offset_x
                                               && scale_y_copy == scale_y && offset_y_copy == offset_y));
  // verilator lint_on SYNCASYNCNET

endmodule
