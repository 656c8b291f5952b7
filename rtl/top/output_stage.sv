// ============================================================================
// output_stage.sv : output register with skid buffer
// ============================================================================

module output_stage (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [31:0] push_data,
  output logic        push_ready,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data
);

  // push_ready is the skid register alone, so out_ready reaches only the
  // two valid flops and the two clock-gate enables below.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;

  assign push_ready = ~skid_valid;
  assign out_free   = ~out_valid | out_ready;
  assign out_load   = out_free & (skid_valid | push_valid);
  assign skid_load  = ~out_free & push_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= ~out_free | skid_valid | push_valid;
      skid_valid <= skid_load | (skid_valid & ~out_free);
    end
  end

  // Gates of registers with a reset stay open in reset, so that the reset
  // acts at a clock edge from any start state
  dfe_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (out_load | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_data <= 32'd0;
    end else if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= push_data;
    end
  end

  dfe_clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    push_valid |-> push_ready);

endmodule
