// ============================================================================
// spaced_interpolator.sv : interpolator fed at most one pair per interval
// ============================================================================

module spaced_interpolator #(
  parameter int MULTIPLIERS = 8
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  weight_offered,
  input  logic [3:0][13:0]      weight_x,
  input  logic [3:0][13:0]      weight_y,
  input  logic                  weight_odd_x,
  input  logic                  weight_odd_y,
  input  logic [3:0][3:0][31:0] gather_data,
  output logic                  interpolation_valid,
  output logic [15:0]           interpolation_first,
  output logic [15:0]           interpolation_second
);

  localparam int PAIR_INTERVAL = (40 + MULTIPLIERS - 1) / MULTIPLIERS;

  // Pair spacing
  logic [2:0] gap;
  logic       weight_valid;

  assign weight_valid = weight_offered & (gap == 3'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gap <= 3'd0;
    end else if (weight_valid) begin
      gap <= 3'(PAIR_INTERVAL - 1);
    end else if (gap != 3'd0) begin
      gap <= gap - 3'd1;
    end
  end

  bicubic_interpolator #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_interpolator (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_en              (1'b0),
    .weight_valid         (weight_valid),
    .weight_x             (weight_x),
    .weight_y             (weight_y),
    .weight_odd_x         (weight_odd_x),
    .weight_odd_y         (weight_odd_y),
    .gather_data          (gather_data),
    .interpolation_valid  (interpolation_valid),
    .interpolation_first  (interpolation_first),
    .interpolation_second (interpolation_second)
  );

endmodule
