// ============================================================================
// core_reset_check.sv : length of every core reset at the partitions
// ============================================================================

module core_reset_check (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        in_valid,
  input  logic [51:0] in_data,
  input  logic        out_ready,
  output logic        reset_short
);

  // Shortest low time of rst_core_n, and the shortest core reset asked
  // for at the partitions, in cycles of clk_core
  localparam logic [3:0] PIN_CYCLES   = 4'd8;
  localparam logic [3:0] RESET_CYCLES = 4'd8;

  logic [3:0] partition_reset_n;

  dfe_top u_top (
    .clk_link                 (clk_link),
    .in_valid                 (in_valid),
    .in_ready                 (),
    .in_data                  (in_data),
    .out_valid                (),
    .out_ready                (out_ready),
    .out_data                 (),
    .clk_core                 (clk_core),
    .rst_core_n               (rst_core_n),
    .rst_link_n               (rst_link_n),
    .scan_en                  (1'b0),
    .scan_mode                (1'b0),
    .scan_in                  (20'd0),
    .scan_out                 (),
    .\u_partition0.rst_core_n (partition_reset_n[0]),
    .\u_partition1.rst_core_n (partition_reset_n[1]),
    .\u_partition2.rst_core_n (partition_reset_n[2]),
    .\u_partition3.rst_core_n (partition_reset_n[3])
  );

  // Pin rule: rst_core_n is low at power-up, and low for at least
  // PIN_CYCLES samples whenever it falls. A trace that breaks it clears
  // legal.
  logic       sampled = 1'b0;
  logic [3:0] pin_low = 4'd0;
  logic       legal   = 1'b1;

  always_ff @(posedge clk_core) begin
    sampled <= 1'b1;
    if (!rst_core_n) begin
      pin_low <= (pin_low == PIN_CYCLES) ? PIN_CYCLES : pin_low + 4'd1;
    end else begin
      pin_low <= 4'd0;
    end
    if (rst_core_n && (!sampled || (pin_low != 4'd0 && pin_low < PIN_CYCLES))) begin
      legal <= 1'b0;
    end
  end

  // The synchronizer holds two samples of the pin from the third edge on,
  // so each partition's reset is counted from there.
  logic [1:0] edges = 2'd0;
  logic [3:0] short = 4'd0;

  always_ff @(posedge clk_core) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic [3:0] reset_low = 4'd0;

    always_ff @(posedge clk_core) begin
      if (edges != 2'd2) begin
        reset_low <= 4'd0;
      end else if (!partition_reset_n[partition]) begin
        reset_low <= (reset_low == RESET_CYCLES) ? RESET_CYCLES : reset_low + 4'd1;
      end else begin
        reset_low <= 4'd0;
        if (reset_low != 4'd0 && reset_low < RESET_CYCLES) begin
          short[partition] <= 1'b1;
        end
      end
    end
  end

  assign reset_short = legal & (|short);

endmodule
