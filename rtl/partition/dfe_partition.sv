// ============================================================================
// dfe_partition.sv : decomposition partition for one detector module
// ============================================================================

// Grade of the block, set by the design description
`ifndef DFE_MULTIPLIERS
`define DFE_MULTIPLIERS 6
`endif

module dfe_partition #(
  parameter int MULTIPLIERS = `DFE_MULTIPLIERS
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        bus_valid,
  output logic        bus_ready,
  input  logic [2:0]  bus_kind,
  input  logic [51:0] bus_data,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [66:0] result_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched during layout. The reset pin already controls the
  // registers directly in scan mode, so scan_mode has no use in here.
  assign scan_out = 4'd0;

  // ==========================================================================
  // Input, coefficients and table writes
  // ==========================================================================

  logic        result_taken;

  logic        read_launch;
  logic [8:0]  read_channel;
  logic        channel_write_valid;
  logic [8:0]  channel_write_entry;
  logic [63:0] channel_write_data;

  logic        pair_valid;
  logic [19:0] pair_top;
  logic [19:0] pair_bottom;
  logic [2:0]  pair_tile;
  logic        left_present;
  logic        neighbour_present;
  logic [19:0] neighbour_top;
  logic [19:0] neighbour_bottom;

  logic [15:0] crosstalk_left_top;
  logic [15:0] crosstalk_centre_top;
  logic [15:0] crosstalk_right_top;
  logic [15:0] crosstalk_left_bottom;
  logic [15:0] crosstalk_centre_bottom;
  logic [15:0] crosstalk_right_bottom;
  logic [15:0] leakage_into_top;
  logic [15:0] leakage_into_bottom;
  logic [15:0] scale_x;
  logic [19:0] offset_x;
  logic [15:0] scale_y;
  logic [19:0] offset_y;
  logic        coefficient_update;

  logic        estimate_write_valid;
  logic        estimate_layer;
  logic [2:0]  estimate_tile;
  logic [15:0] estimate_value;

  logic        calibration_write_valid;
  logic [10:0] calibration_write_address;
  logic [31:0] calibration_write_data;

  partition_input #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_partition_input (
    .clk_core                  (clk_core),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .bus_valid                 (bus_valid),
    .bus_ready                 (bus_ready),
    .bus_kind                  (bus_kind),
    .bus_data                  (bus_data),
    .result_taken              (result_taken),
    .read_launch               (read_launch),
    .read_channel              (read_channel),
    .channel_write_valid       (channel_write_valid),
    .channel_write_entry       (channel_write_entry),
    .channel_write_data        (channel_write_data),
    .pair_valid                (pair_valid),
    .pair_top                  (pair_top),
    .pair_bottom               (pair_bottom),
    .pair_tile                 (pair_tile),
    .left_present              (left_present),
    .neighbour_present         (neighbour_present),
    .neighbour_top             (neighbour_top),
    .neighbour_bottom          (neighbour_bottom),
    .crosstalk_left_top        (crosstalk_left_top),
    .crosstalk_centre_top      (crosstalk_centre_top),
    .crosstalk_right_top       (crosstalk_right_top),
    .crosstalk_left_bottom     (crosstalk_left_bottom),
    .crosstalk_centre_bottom   (crosstalk_centre_bottom),
    .crosstalk_right_bottom    (crosstalk_right_bottom),
    .leakage_into_top          (leakage_into_top),
    .leakage_into_bottom       (leakage_into_bottom),
    .scale_x                   (scale_x),
    .offset_x                  (offset_x),
    .scale_y                   (scale_y),
    .offset_y                  (offset_y),
    .coefficient_update        (coefficient_update),
    .estimate_write_valid      (estimate_write_valid),
    .estimate_layer            (estimate_layer),
    .estimate_tile             (estimate_tile),
    .estimate_value            (estimate_value),
    .calibration_write_valid   (calibration_write_valid),
    .calibration_write_address (calibration_write_address),
    .calibration_write_data    (calibration_write_data)
  );

  // ==========================================================================
  // Channel table and offset and gain
  // ==========================================================================

  logic [63:0] channel_entry;

  channel_table u_channel_table (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .read_launch  (read_launch),
    .read_channel (read_channel),
    .write_valid  (channel_write_valid),
    .write_entry  (channel_write_entry),
    .write_data   (channel_write_data),
    .read_data    (channel_entry)
  );

  logic [19:0] corrected_top;
  logic [19:0] corrected_bottom;

  gain_correction u_gain_correction (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .pair_valid       (pair_valid),
    .pair_top         (pair_top),
    .pair_bottom      (pair_bottom),
    .neighbour_top    (neighbour_top),
    .neighbour_bottom (neighbour_bottom),
    .entry            (channel_entry),
    .corrected_top    (corrected_top),
    .corrected_bottom (corrected_bottom)
  );

  // ==========================================================================
  // Crosstalk, leakage and scatter
  // ==========================================================================

  logic        filtered_valid;
  logic [19:0] filtered_top;
  logic [19:0] filtered_bottom;
  logic        leakage_select;
  logic [15:0] leakage_coefficient_top;
  logic [15:0] leakage_coefficient_bottom;
  logic        leakage_valid;
  logic [37:0] leakage_sum_top;
  logic [37:0] leakage_carry_top;
  logic [37:0] leakage_sum_bottom;
  logic [37:0] leakage_carry_bottom;

  crosstalk_filter u_crosstalk_filter (
    .clk_core                   (clk_core),
    .rst_core_n                 (rst_core_n),
    .scan_en                    (scan_en),
    .pair_valid                 (pair_valid),
    .coefficient_update         (coefficient_update),
    .left_present               (left_present),
    .neighbour_present          (neighbour_present),
    .left_top                   (crosstalk_left_top),
    .centre_top                 (crosstalk_centre_top),
    .right_top                  (crosstalk_right_top),
    .left_bottom                (crosstalk_left_bottom),
    .centre_bottom              (crosstalk_centre_bottom),
    .right_bottom               (crosstalk_right_bottom),
    .corrected_top              (corrected_top),
    .corrected_bottom           (corrected_bottom),
    .leakage_select             (leakage_select),
    .leakage_coefficient_top    (leakage_coefficient_top),
    .leakage_coefficient_bottom (leakage_coefficient_bottom),
    .filtered_valid             (filtered_valid),
    .filtered_top               (filtered_top),
    .filtered_bottom            (filtered_bottom),
    .leakage_sum_top            (leakage_sum_top),
    .leakage_carry_top          (leakage_carry_top),
    .leakage_sum_bottom         (leakage_sum_bottom),
    .leakage_carry_bottom       (leakage_carry_bottom)
  );

  leakage_correction u_leakage_correction (
    .clk_core                   (clk_core),
    .rst_core_n                 (rst_core_n),
    .scan_en                    (scan_en),
    .filtered_valid             (filtered_valid),
    .coefficient_update         (coefficient_update),
    .leakage_into_top           (leakage_into_top),
    .leakage_into_bottom        (leakage_into_bottom),
    .leakage_select             (leakage_select),
    .leakage_coefficient_top    (leakage_coefficient_top),
    .leakage_coefficient_bottom (leakage_coefficient_bottom),
    .leakage_valid              (leakage_valid)
  );

  logic        scattered_valid;
  logic [19:0] scattered_top;
  logic [19:0] scattered_bottom;
  logic [15:0] attenuation_intensity_top;
  logic [15:0] attenuation_intensity_bottom;
  logic [2:0]  attenuation_tile;

  scatter_subtraction u_scatter_subtraction (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .estimate_write_valid (estimate_write_valid),
    .estimate_layer       (estimate_layer),
    .estimate_tile        (estimate_tile),
    .estimate_value       (estimate_value),
    .pair_valid           (pair_valid),
    .pair_tile            (pair_tile),
    .leakage_valid        (leakage_valid),
    .filtered_top         (filtered_top),
    .filtered_bottom      (filtered_bottom),
    .leakage_sum_top      (leakage_sum_top),
    .leakage_carry_top    (leakage_carry_top),
    .leakage_sum_bottom   (leakage_sum_bottom),
    .leakage_carry_bottom (leakage_carry_bottom),
    .scattered_valid      (scattered_valid),
    .scattered_top        (scattered_top),
    .scattered_bottom     (scattered_bottom),
    .intensity_top        (attenuation_intensity_top),
    .intensity_bottom     (attenuation_intensity_bottom),
    .scattered_tile       (attenuation_tile)
  );

  // ==========================================================================
  // Logarithms
  // ==========================================================================

  logic        attenuation_valid;
  logic [16:0] attenuation_top;
  logic [16:0] attenuation_bottom;

  log_attenuation u_log_top (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .scattered_valid   (scattered_valid),
    .scattered         (scattered_top),
    .attenuation_valid (attenuation_valid),
    .attenuation       (attenuation_top)
  );

  log_attenuation u_log_bottom (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .scattered_valid   (scattered_valid),
    .scattered         (scattered_bottom),
    /* verilator lint_off PINCONNECTEMPTY */
    .attenuation_valid (),
    /* verilator lint_on PINCONNECTEMPTY */
    .attenuation       (attenuation_bottom)
  );

  // ==========================================================================
  // Grid position and calibration lookup
  // ==========================================================================

  logic             window_valid;
  logic [5:0]       window_start_x;
  logic [4:0]       window_start_y;
  logic             weight_valid;
  logic [3:0][13:0] weight_x;
  logic [3:0][13:0] weight_y;
  logic             weight_odd_x;
  logic             weight_odd_y;

  grid_locator u_grid_locator (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .attenuation_valid  (attenuation_valid),
    .attenuation_top    (attenuation_top),
    .attenuation_bottom (attenuation_bottom),
    .scale_x            (scale_x),
    .offset_x           (offset_x),
    .scale_y            (scale_y),
    .offset_y           (offset_y),
    .coefficient_update (coefficient_update),
    .window_valid       (window_valid),
    .window_start_x     (window_start_x),
    .window_start_y     (window_start_y),
    .weight_valid       (weight_valid),
    .weight_x           (weight_x),
    .weight_y           (weight_y),
    .weight_odd_x       (weight_odd_x),
    .weight_odd_y       (weight_odd_y)
  );

  logic [3:0][3:0][31:0] gather_data;

  calibration_table u_calibration_table (
    .clk_core                  (clk_core),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .window_valid              (window_valid),
    .window_start_x            (window_start_x),
    .window_start_y            (window_start_y),
    .calibration_write_valid   (calibration_write_valid),
    .calibration_write_address (calibration_write_address),
    .calibration_write_data    (calibration_write_data),
    .gather_data               (gather_data)
  );

  logic        interpolation_valid;
  logic [15:0] interpolation_first;
  logic [15:0] interpolation_second;

  bicubic_interpolator #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_bicubic_interpolator (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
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

  // ==========================================================================
  // Result queue
  // ==========================================================================

  result_output u_result_output (
    .clk_core                     (clk_core),
    .rst_core_n                   (rst_core_n),
    .scan_en                      (scan_en),
    .attenuation_valid            (attenuation_valid),
    .attenuation_tile             (attenuation_tile),
    .attenuation_intensity_top    (attenuation_intensity_top),
    .attenuation_intensity_bottom (attenuation_intensity_bottom),
    .interpolation_valid          (interpolation_valid),
    .interpolation_first          (interpolation_first),
    .interpolation_second         (interpolation_second),
    .result_ready                 (result_ready),
    .result_valid                 (result_valid),
    .result_data                  (result_data),
    .result_taken                 (result_taken)
  );

endmodule
