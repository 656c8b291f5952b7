// ============================================================================
// leakage_correction.sv : cross-layer leakage coefficients and product cycle
// ============================================================================

module leakage_correction (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        filtered_valid,
  input  logic        coefficient_update,
  input  logic [15:0] leakage_into_top,
  input  logic [15:0] leakage_into_bottom,

  output logic        leakage_select,
  output logic [15:0] leakage_coefficient_top,
  output logic [15:0] leakage_coefficient_bottom,
  output logic        leakage_valid
);

  // ==========================================================================
  // Coefficient copies
  // ==========================================================================

  // The coefficient registers lie in the west column, so the multipliers take
  // local copies. The coefficients change only while no pair is in flight,
  // and the copies follow them one cycle after each write.
  logic copy_clk;

  dfe_clock_gate u_copy_gate (
    .clk         (clk_core),
    .enable      (coefficient_update),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    leakage_coefficient_top    <= leakage_into_top;
    leakage_coefficient_bottom <= leakage_into_bottom;
  end

  // ==========================================================================
  // Leakage products
  // ==========================================================================

  // Each layer loses a share of the other layer's filtered sample. The
  // crosstalk multipliers are idle in the cycle in which the filtered samples
  // are first held, so they form the two leakage products then, and the
  // products reach the scatter subtraction in the cycle after.
  assign leakage_select = filtered_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      leakage_valid <= 1'b0;
    end else begin
      leakage_valid <= filtered_valid;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  // The copies are current whenever a pair uses them.
  // verilator lint_off SYNCASYNCNET
  property copies_current;
    @(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      filtered_valid |-> (leakage_coefficient_top == leakage_into_top
                          && leakage_coefficient_bottom == leakage_into_bottom);
  endproperty

  assert property (copies_current);
  // verilator lint_on SYNCASYNCNET

endmodule
