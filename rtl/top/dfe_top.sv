// ============================================================================
// dfe_top.sv : Tieke-DFE top level with four partitions
// ============================================================================

// Grade of the block, set by the design description
`ifndef DFE_MULTIPLIERS
`define DFE_MULTIPLIERS 6
`endif

module dfe_top #(
  parameter int MULTIPLIERS = `DFE_MULTIPLIERS
) (
  input  logic        clk_link,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [51:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_link_n,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // Chains are stitched during layout.
  assign scan_out = 20'd0;

  // ==========================================================================
  // Grade
  // ==========================================================================

  // A partition takes a pair every PAIR_INTERVAL cycles. Below 7 cycles the
  // west stream is packed into 28-bit beats to carry the higher rate.
  localparam int PAIR_INTERVAL = (40 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam bit PACKED_STREAM = (PAIR_INTERVAL < 7);
  localparam int STREAM_WIDTH  = PACKED_STREAM ? 28 : 23;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic link_reset_n;
  logic link_request;
  logic link_stop;
  logic link_clear;
  logic link_read_zero;
  logic core_stop;
  logic core_clear;
  logic core_flush;
  logic core_write_zero;

  reset_control u_reset_control (
    .clk_core        (clk_core),
    .clk_link        (clk_link),
    .rst_core_n      (rst_core_n),
    .rst_link_n      (rst_link_n),
    .scan_mode       (scan_mode),
    .core_write_zero (core_write_zero),
    .link_read_zero  (link_read_zero),
    .core_reset_n    (core_reset_n),
    .link_reset_n    (link_reset_n),
    .link_request    (link_request),
    .link_stop       (link_stop),
    .link_clear      (link_clear),
    .core_stop       (core_stop),
    .core_clear      (core_clear),
    .core_flush      (core_flush)
  );

  // ==========================================================================
  // West strip
  // ==========================================================================

  logic        read_pop;
  logic        head_present;
  logic [51:0] head_word;
  logic        fourth_present;
  logic [51:0] fourth_word;

  link_fifo u_link_fifo (
    .clk_link        (clk_link),
    .clk_core        (clk_core),
    .link_reset_n    (link_reset_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .link_request    (link_request),
    .link_stop       (link_stop),
    .link_clear      (link_clear),
    .link_read_zero  (link_read_zero),
    .core_stop       (core_stop),
    .core_clear      (core_clear),
    .core_write_zero (core_write_zero),
    .read_pop        (read_pop),
    .head_present    (head_present),
    .head_word       (head_word),
    .fourth_present  (fourth_present),
    .fourth_word     (fourth_word)
  );

  logic        run_enable;
  logic        control_pop;
  logic        marker_ready;
  logic        packet_valid;
  logic [3:0]  packet_mask;
  logic [1:0]  packet_table;
  logic [10:0] packet_start;
  logic [4:0]  packet_count;
  logic        packet_aligned;
  logic [31:0] packet_word;
  logic        packet_shift;
  logic        packet_done;

  stream_decoder u_stream_decoder (
    .clk_core       (clk_core),
    .rst_core_n     (core_reset_n),
    .scan_en        (scan_en),
    .head_present   (head_present),
    .head_word      (head_word[51:8]),
    .run_enable     (run_enable),
    .flush          (core_flush),
    .control_pop    (control_pop),
    .marker_ready   (marker_ready),
    .packet_valid   (packet_valid),
    .packet_mask    (packet_mask),
    .packet_table   (packet_table),
    .packet_start   (packet_start),
    .packet_count   (packet_count),
    .packet_aligned (packet_aligned),
    .packet_word    (packet_word),
    .packet_shift   (packet_shift),
    .packet_done    (packet_done)
  );

  // Partition buses, index 0 for partition 0 or 1 and index 1 for 2 or 3
  logic [1:0]       west_bus_valid;
  logic [1:0]       west_bus_ready;
  logic [1:0][2:0]  west_bus_kind;
  logic [1:0][51:0] west_bus_data;
  logic [1:0]       east_bus_valid;
  logic [1:0]       east_bus_ready;
  logic [1:0][2:0]  east_bus_kind;
  logic [1:0][51:0] east_bus_data;

  // Crossing bus and the other channel signals
  logic        cross_valid1;
  logic        cross_valid3;
  logic [2:0]  cross_kind;
  logic [51:0] cross_data;
  logic        cross_ready1;
  logic        cross_ready3;
  logic [15:0] estimate_data;
  logic        west_sequence_valid;
  logic        west_sequence_select;
  logic [2:0]  east_sequence_code;
  logic                    stream_valid;
  logic [STREAM_WIDTH-1:0] stream_data;
  logic                    stream_credit;

  pair_dealer #(
    .PAIR_INTERVAL (PAIR_INTERVAL),
    .PACKED_STREAM (PACKED_STREAM)
  ) u_pair_dealer (
    .clk_core             (clk_core),
    .rst_core_n           (core_reset_n),
    .scan_en              (scan_en),
    .head_present         (head_present),
    .head_word            (head_word),
    .fourth_present       (fourth_present),
    .fourth_word          (fourth_word),
    .read_pop             (read_pop),
    .control_pop          (control_pop),
    .marker_ready         (marker_ready),
    .run_enable           (run_enable),
    .flush                (core_flush),
    .packet_valid         (packet_valid),
    .packet_mask          (packet_mask),
    .packet_table         (packet_table),
    .packet_start         (packet_start),
    .packet_count         (packet_count),
    .packet_aligned       (packet_aligned),
    .packet_word          (packet_word),
    .packet_shift         (packet_shift),
    .packet_done          (packet_done),
    .bus_valid            (west_bus_valid),
    .bus_ready            (west_bus_ready),
    .bus_kind             (west_bus_kind),
    .bus_data             (west_bus_data),
    .cross_valid1         (cross_valid1),
    .cross_valid3         (cross_valid3),
    .cross_kind           (cross_kind),
    .cross_data           (cross_data),
    .cross_ready1         (cross_ready1),
    .cross_ready3         (cross_ready3),
    .estimate_data        (estimate_data),
    .west_sequence_valid  (west_sequence_valid),
    .west_sequence_select (west_sequence_select),
    .east_sequence_code   (east_sequence_code)
  );

  logic [1:0]       west_result_valid;
  logic [1:0]       west_result_ready;
  logic [1:0][66:0] west_result_data;
  logic [1:0]       east_result_valid;
  logic [1:0]       east_result_ready;
  logic [1:0][66:0] east_result_data;

  west_collector #(
    .PACKED_STREAM (PACKED_STREAM),
    .STREAM_WIDTH  (STREAM_WIDTH)
  ) u_west_collector (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .sequence_valid  (west_sequence_valid),
    .sequence_select (west_sequence_select),
    .result_valid    (west_result_valid),
    .result_ready    (west_result_ready),
    .result_data     (west_result_data),
    .stream_valid    (stream_valid),
    .stream_data     (stream_data),
    .stream_credit   (stream_credit)
  );

  // ==========================================================================
  // East column
  // ==========================================================================

  logic        report_valid;
  logic [1:0]  report_partition;
  logic [2:0]  report_tile;
  logic [15:0] report_top;
  logic [15:0] report_bottom;
  logic        view_end;
  logic        invalidate;
  logic        view_ready;
  logic        kernel_write;
  logic [3:0]  kernel_address;
  logic [15:0] kernel_value;
  logic        west_estimate_valid;
  logic [15:0] west_estimate_value;
  logic [1:0]  east_estimate_valid;
  logic [19:0] east_estimate_data;
  logic [1:0]  east_estimate_ready;
  logic        estimates_delivered;
  logic        update_done;
  logic        push_valid;
  logic [31:0] push_data;
  logic        push_ready;

  east_merger #(
    .PACKED_STREAM (PACKED_STREAM),
    .STREAM_WIDTH  (STREAM_WIDTH)
  ) u_east_merger (
    .clk_core            (clk_core),
    .rst_core_n          (core_reset_n),
    .scan_en             (scan_en),
    .cross_valid1        (cross_valid1),
    .cross_valid3        (cross_valid3),
    .cross_kind          (cross_kind),
    .cross_data          (cross_data),
    .cross_ready1        (cross_ready1),
    .cross_ready3        (cross_ready3),
    .estimate_data       (estimate_data),
    .stream_valid        (stream_valid),
    .stream_data         (stream_data),
    .stream_credit       (stream_credit),
    .sequence_code       (east_sequence_code),
    .bus_valid           (east_bus_valid),
    .bus_ready           (east_bus_ready),
    .bus_kind            (east_bus_kind),
    .bus_data            (east_bus_data),
    .result_valid        (east_result_valid),
    .result_ready        (east_result_ready),
    .result_data         (east_result_data),
    .report_valid        (report_valid),
    .report_partition    (report_partition),
    .report_tile         (report_tile),
    .report_top          (report_top),
    .report_bottom       (report_bottom),
    .view_end            (view_end),
    .invalidate          (invalidate),
    .view_ready          (view_ready),
    .kernel_write        (kernel_write),
    .kernel_address      (kernel_address),
    .kernel_value        (kernel_value),
    .west_estimate_valid (west_estimate_valid),
    .west_estimate_value (west_estimate_value),
    .east_estimate_valid (east_estimate_valid),
    .east_estimate_data  (east_estimate_data),
    .east_estimate_ready (east_estimate_ready),
    .estimates_delivered (estimates_delivered),
    .update_done         (update_done),
    .push_valid          (push_valid),
    .push_data           (push_data),
    .push_ready          (push_ready)
  );

  scatter_estimator u_scatter_estimator (
    .clk_core            (clk_core),
    .rst_core_n          (core_reset_n),
    .scan_en             (scan_en),
    .report_valid        (report_valid),
    .report_partition    (report_partition),
    .report_tile         (report_tile),
    .report_top          (report_top),
    .report_bottom       (report_bottom),
    .view_end            (view_end),
    .invalidate          (invalidate),
    .view_ready          (view_ready),
    .kernel_write        (kernel_write),
    .kernel_address      (kernel_address),
    .kernel_value        (kernel_value),
    .west_estimate_valid (west_estimate_valid),
    .west_estimate_value (west_estimate_value),
    .east_estimate_valid (east_estimate_valid),
    .east_estimate_data  (east_estimate_data),
    .east_estimate_ready (east_estimate_ready),
    .estimates_delivered (estimates_delivered),
    .update_done         (update_done)
  );

  output_stage u_output_stage (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_ready (push_ready),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0]       partition_bus_valid;
  logic [3:0]       partition_bus_ready;
  logic [3:0][2:0]  partition_bus_kind;
  logic [3:0][51:0] partition_bus_data;
  logic [3:0]       partition_result_valid;
  logic [3:0]       partition_result_ready;
  logic [3:0][66:0] partition_result_data;

  assign partition_bus_valid = {east_bus_valid[1], west_bus_valid[1], east_bus_valid[0], west_bus_valid[0]};
  assign partition_bus_kind  = {east_bus_kind[1], west_bus_kind[1], east_bus_kind[0], west_bus_kind[0]};
  assign partition_bus_data  = {east_bus_data[1], west_bus_data[1], east_bus_data[0], west_bus_data[0]};
  assign west_bus_ready      = {partition_bus_ready[2], partition_bus_ready[0]};
  assign east_bus_ready      = {partition_bus_ready[3], partition_bus_ready[1]};

  assign west_result_valid      = {partition_result_valid[2], partition_result_valid[0]};
  assign west_result_data       = {partition_result_data[2], partition_result_data[0]};
  assign east_result_valid      = {partition_result_valid[3], partition_result_valid[1]};
  assign east_result_data       = {partition_result_data[3], partition_result_data[1]};
  assign partition_result_ready = {east_result_ready[1], west_result_ready[1], east_result_ready[0], west_result_ready[0]};

  // Scan outputs of the partitions are joined to the chains during layout.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0] partition_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  dfe_partition u_partition0 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .bus_valid    (partition_bus_valid[0]),
    .bus_ready    (partition_bus_ready[0]),
    .bus_kind     (partition_bus_kind[0]),
    .bus_data     (partition_bus_data[0]),
    .result_valid (partition_result_valid[0]),
    .result_ready (partition_result_ready[0]),
    .result_data  (partition_result_data[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (partition_scan_out[0])
  );

  dfe_partition u_partition1 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .bus_valid    (partition_bus_valid[1]),
    .bus_ready    (partition_bus_ready[1]),
    .bus_kind     (partition_bus_kind[1]),
    .bus_data     (partition_bus_data[1]),
    .result_valid (partition_result_valid[1]),
    .result_ready (partition_result_ready[1]),
    .result_data  (partition_result_data[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (partition_scan_out[1])
  );

  dfe_partition u_partition2 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .bus_valid    (partition_bus_valid[2]),
    .bus_ready    (partition_bus_ready[2]),
    .bus_kind     (partition_bus_kind[2]),
    .bus_data     (partition_bus_data[2]),
    .result_valid (partition_result_valid[2]),
    .result_ready (partition_result_ready[2]),
    .result_data  (partition_result_data[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (partition_scan_out[2])
  );

  dfe_partition u_partition3 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .bus_valid    (partition_bus_valid[3]),
    .bus_ready    (partition_bus_ready[3]),
    .bus_kind     (partition_bus_kind[3]),
    .bus_data     (partition_bus_data[3]),
    .result_valid (partition_result_valid[3]),
    .result_ready (partition_result_ready[3]),
    .result_data  (partition_result_data[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (partition_scan_out[3])
  );

endmodule
