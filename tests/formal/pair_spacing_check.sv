// ============================================================================
// pair_spacing_check.sv : interval between pairs at the interpolator
// ============================================================================

module pair_spacing_check #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        bus_valid,
  input  logic [2:0]  bus_kind,
  input  logic [51:0] bus_data,
  input  logic        result_ready,
  output logic        too_close
);

  localparam int PAIR_INTERVAL = (40 + MULTIPLIERS - 1) / MULTIPLIERS;

  logic weight_valid;

  dfe_partition u_partition (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .bus_valid    (bus_valid),
    .bus_ready    (),
    .bus_kind     (bus_kind),
    .bus_data     (bus_data),
    .result_valid (),
    .result_ready (result_ready),
    .result_data  (),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (),
    .\u_bicubic_interpolator.weight_valid (weight_valid)
  );

  // Registers start at any value, so the check waits for the first reset.
  logic       armed = 1'b0;
  logic [2:0] since;

  always_ff @(posedge clk_core) begin
    armed <= armed | ~rst_core_n;
  end

  // Cycles since the last pair, held at PAIR_INTERVAL - 1
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      since <= 3'(PAIR_INTERVAL - 1);
    end else if (weight_valid) begin
      since <= 3'd0;
    end else if (since != 3'(PAIR_INTERVAL - 1)) begin
      since <= since + 3'd1;
    end
  end

  assign too_close = armed & rst_core_n & weight_valid & (since < 3'(PAIR_INTERVAL - 1));

endmodule
