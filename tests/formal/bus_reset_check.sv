// ============================================================================
// bus_reset_check.sv : no partition beat in or just after a core reset
// ============================================================================

module bus_reset_check (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        in_valid,
  input  logic [51:0] in_data,
  input  logic        out_ready,
  output logic        beat_in_reset
);

  // Cycles after a core reset in which no beat may be offered
  localparam int QUIET_CYCLES = 1;

  logic [3:0] bus_valid;
  logic       core_reset_n;

  dfe_top u_top (
    .clk_link                (clk_link),
    .in_valid                (in_valid),
    .in_ready                (),
    .in_data                 (in_data),
    .out_valid               (),
    .out_ready               (out_ready),
    .out_data                (),
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .rst_link_n              (rst_link_n),
    .scan_en                 (1'b0),
    .scan_mode               (1'b0),
    .scan_in                 (20'd0),
    .scan_out                (),
    .\u_partition0.bus_valid (bus_valid[0]),
    .\u_partition1.bus_valid (bus_valid[1]),
    .\u_partition2.bus_valid (bus_valid[2]),
    .\u_partition3.bus_valid (bus_valid[3]),
    .core_reset_n            (core_reset_n)
  );

  // Core reset in each of the last QUIET_CYCLES cycles
  logic [QUIET_CYCLES-1:0] reset_before = '0;

  always_ff @(posedge clk_core) begin
    reset_before <= QUIET_CYCLES'({reset_before, ~core_reset_n});
  end

  assign beat_in_reset = (~core_reset_n | (|reset_before)) & (|bus_valid);

endmodule
