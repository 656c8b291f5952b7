// ============================================================================
// scatter_subtraction.sv : tile estimates, intensity report and subtraction
// ============================================================================

module scatter_subtraction (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        estimate_write_valid,
  input  logic        estimate_layer,
  input  logic [2:0]  estimate_tile,
  input  logic [15:0] estimate_value,

  input  logic        pair_valid,
  input  logic [2:0]  pair_tile,

  input  logic        leakage_valid,
  input  logic [19:0] filtered_top,
  input  logic [19:0] filtered_bottom,
  input  logic [37:0] leakage_sum_top,
  input  logic [37:0] leakage_carry_top,
  input  logic [37:0] leakage_sum_bottom,
  input  logic [37:0] leakage_carry_bottom,

  output logic        scattered_valid,
  output logic [19:0] scattered_top,
  output logic [19:0] scattered_bottom,
  output logic [15:0] intensity_top,
  output logic [15:0] intensity_bottom,
  output logic [2:0]  scattered_tile
);

  // ==========================================================================
  // Estimate table
  // ==========================================================================

  logic [15:0] estimate_top    [8];
  logic [15:0] estimate_bottom [8];

  for (genvar tile = 0; tile < 8; tile++) begin : g_estimate
    logic [15:0] top_value;
    logic [15:0] bottom_value;
    logic        top_clk;
    logic        bottom_clk;

    // Gates of registers with a reset stay open in reset, so that the reset
    // acts at a clock edge from any start state
    dfe_clock_gate u_top_gate (
      .clk         (clk_core),
      .enable      ((estimate_write_valid & ~estimate_layer & (estimate_tile == 3'(tile))) | ~rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (top_clk)
    );

    dfe_clock_gate u_bottom_gate (
      .clk         (clk_core),
      .enable      ((estimate_write_valid & estimate_layer & (estimate_tile == 3'(tile))) | ~rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (bottom_clk)
    );

    always_ff @(posedge top_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        top_value <= 16'd0;
      end else begin
        top_value <= estimate_value;
      end
    end

    always_ff @(posedge bottom_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        bottom_value <= 16'd0;
      end else begin
        bottom_value <= estimate_value;
      end
    end

    assign estimate_top[tile]    = top_value;
    assign estimate_bottom[tile] = bottom_value;
  end

  // ==========================================================================
  // Tile queue
  // ==========================================================================

  // Pairs are at least five cycles apart, so at most two tiles wait here
  // between the launch and the subtraction.
  logic [2:0] waiting_tile [2];
  logic       write_slot;
  logic       read_slot;
  logic       tile_clk;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      write_slot <= write_slot ^ pair_valid;
      read_slot  <= read_slot ^ leakage_valid;
    end
  end

  dfe_clock_gate u_tile_gate (
    .clk         (clk_core),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    waiting_tile[write_slot] <= pair_tile;
  end

  // ==========================================================================
  // Subtraction
  // ==========================================================================

  // y - ((p + 32768) >> 16) equals ((y << 16) + 32767 - p) >> 16 for the
  // leakage product p, so the sum and carry rows of p go into the same adder
  // as the subtraction. With z = max(y - leakage, 0), max(z - 16 E, 1) equals
  // max(y - leakage - 16 E, 1), so the estimate goes into it as well.
  logic [2:0]         tile;
  logic signed [37:0] leaked_top;
  logic signed [37:0] leaked_bottom;
  logic signed [37:0] remainder_top;
  logic signed [37:0] remainder_bottom;
  logic               result_clk;

  assign tile = waiting_tile[read_slot];

  assign leaked_top       = $signed({2'b0, filtered_top, 16'h7FFF} - leakage_sum_top - leakage_carry_top);
  assign leaked_bottom    = $signed({2'b0, filtered_bottom, 16'h7FFF} - leakage_sum_bottom - leakage_carry_bottom);
  assign remainder_top    = $signed({2'b0, filtered_top, 16'h7FFF} - leakage_sum_top - leakage_carry_top - {2'b0, estimate_top[tile], 20'd0});
  assign remainder_bottom = $signed({2'b0, filtered_bottom, 16'h7FFF} - leakage_sum_bottom - leakage_carry_bottom - {2'b0, estimate_bottom[tile], 20'd0});

  dfe_clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (leakage_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    intensity_top    <= (leaked_top < 0) ? 16'd0 : leaked_top[35:20];
    intensity_bottom <= (leaked_bottom < 0) ? 16'd0 : leaked_bottom[35:20];
    scattered_top    <= (remainder_top < 38'sh10000) ? 20'd1 : remainder_top[35:16];
    scattered_bottom <= (remainder_bottom < 38'sh10000) ? 20'd1 : remainder_bottom[35:16];
    scattered_tile   <= tile;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scattered_valid <= 1'b0;
    end else begin
      scattered_valid <= leakage_valid;
    end
  end

endmodule
