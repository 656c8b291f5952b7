// ============================================================================
// relaunch_check.sv : no relaunch behind a top that sends neighbours at once
// ============================================================================

module relaunch_check (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        bus_valid,
  input  logic [2:0]  bus_kind,
  input  logic [51:0] bus_data,
  input  logic        result_taken,
  output logic        relaunched
);

  localparam logic [2:0] KIND_PAIR      = 3'd0;
  localparam logic [2:0] KIND_NEIGHBOUR = 3'd1;
  localparam logic [2:0] KIND_ABSENT    = 3'd2;
  localparam logic [3:0] CREDITS        = 4'd8;

  logic       bus_ready;
  logic       relaunch;
  logic [3:0] credits;

  partition_input u_input (
    .clk_core                  (clk_core),
    .rst_core_n                (rst_core_n),
    .scan_en                   (1'b0),
    .bus_valid                 (bus_valid),
    .bus_ready                 (bus_ready),
    .bus_kind                  (bus_kind),
    .bus_data                  (bus_data),
    .result_taken              (result_taken),
    .read_launch               (),
    .read_channel              (),
    .channel_write_valid       (),
    .channel_write_entry       (),
    .channel_write_data        (),
    .pair_valid                (),
    .pair_top                  (),
    .pair_bottom               (),
    .pair_tile                 (),
    .left_present              (),
    .neighbour_present         (),
    .neighbour_top             (),
    .neighbour_bottom          (),
    .crosstalk_left_top        (),
    .crosstalk_centre_top      (),
    .crosstalk_right_top       (),
    .crosstalk_left_bottom     (),
    .crosstalk_centre_bottom   (),
    .crosstalk_right_bottom    (),
    .leakage_into_top          (),
    .leakage_into_bottom       (),
    .scale_x                   (),
    .offset_x                  (),
    .scale_y                   (),
    .offset_y                  (),
    .coefficient_update        (),
    .estimate_write_valid      (),
    .estimate_layer            (),
    .estimate_tile             (),
    .estimate_value            (),
    .calibration_write_valid   (),
    .calibration_write_address (),
    .calibration_write_data    (),
    .relaunch                  (relaunch),
    .credits                   (credits)
  );

  // Bus rule that prove-neighbour-beat shows for the grade top: in the
  // cycle after a pair beat is taken, unless a core reset has begun, a
  // neighbour beat is offered. Any other beat may come at any time.
  //
  // Credit rule: a result is never taken while every result credit is
  // free. The result queue behind the pipeline gives a credit back only for
  // a result that it holds, so credits never exceed CREDITS, as the input
  // stage's assertion credit_in_range states. A trace that breaks either
  // rule clears legal.
  logic pair_taken = 1'b0;
  logic legal      = 1'b1;

  always_ff @(posedge clk_core) begin
    pair_taken <= bus_valid & bus_ready & (bus_kind == KIND_PAIR);
    if (pair_taken && rst_core_n && !(bus_valid && (bus_kind == KIND_NEIGHBOUR || bus_kind == KIND_ABSENT))) begin
      legal <= 1'b0;
    end
    if (rst_core_n && result_taken && credits == CREDITS) begin
      legal <= 1'b0;
    end
  end

  // Registers start at any value, so the check waits for the first reset.
  logic armed = 1'b0;

  always_ff @(posedge clk_core) begin
    armed <= armed | ~rst_core_n;
  end

  assign relaunched = armed & legal & relaunch;

endmodule
