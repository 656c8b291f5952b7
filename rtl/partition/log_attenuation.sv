// ============================================================================
// log_attenuation.sv : table logarithm of one layer
// ============================================================================

module log_attenuation (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        scattered_valid,
  input  logic [19:0] scattered,

  output logic        attenuation_valid,
  output logic [16:0] attenuation
);

  // ==========================================================================
  // Leading one
  // ==========================================================================

  // The leading one is found as a one-hot vector, which selects the bits
  // below it without a shifter.
  logic [19:0] above;
  logic [19:0] leading_one;

  always_comb begin
    for (int position = 0; position < 20; position++) begin
      above[position] = |(scattered >> (position + 1));
    end
  end

  assign leading_one = scattered & ~above;

  // mantissa holds the 13 bits below the leading one
  logic [4:0]  leading;
  logic [12:0] mantissa;

  always_comb begin
    leading  = 5'd0;
    mantissa = 13'd0;
    for (int position = 1; position < 20; position++) begin
      leading = leading | ({5{leading_one[position]}} & 5'(position));
      for (int offset = 0; offset < 13; offset++) begin
        if (position > offset) begin
          mantissa[12 - offset] = mantissa[12 - offset] | (leading_one[position] & scattered[position - 1 - offset]);
        end
      end
    end
  end

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  // complement = 4095 - T[k] with T[k] = round(4096 log2(1 + k / 32)),
  // step = T[k + 1] - T[k]
  logic [11:0] complement;
  logic [7:0]  step;

  always_comb begin
    case (mantissa[12:8])
      5'd0:    {complement, step} = {12'd4095, 8'd182};
      5'd1:    {complement, step} = {12'd3913, 8'd176};
      5'd2:    {complement, step} = {12'd3737, 8'd172};
      5'd3:    {complement, step} = {12'd3565, 8'd166};
      5'd4:    {complement, step} = {12'd3399, 8'd162};
      5'd5:    {complement, step} = {12'd3237, 8'd158};
      5'd6:    {complement, step} = {12'd3079, 8'd153};
      5'd7:    {complement, step} = {12'd2926, 8'd150};
      5'd8:    {complement, step} = {12'd2776, 8'd146};
      5'd9:    {complement, step} = {12'd2630, 8'd142};
      5'd10:   {complement, step} = {12'd2488, 8'd139};
      5'd11:   {complement, step} = {12'd2349, 8'd136};
      5'd12:   {complement, step} = {12'd2213, 8'd133};
      5'd13:   {complement, step} = {12'd2080, 8'd130};
      5'd14:   {complement, step} = {12'd1950, 8'd127};
      5'd15:   {complement, step} = {12'd1823, 8'd124};
      5'd16:   {complement, step} = {12'd1699, 8'd122};
      5'd17:   {complement, step} = {12'd1577, 8'd119};
      5'd18:   {complement, step} = {12'd1458, 8'd117};
      5'd19:   {complement, step} = {12'd1341, 8'd115};
      5'd20:   {complement, step} = {12'd1226, 8'd113};
      5'd21:   {complement, step} = {12'd1113, 8'd110};
      5'd22:   {complement, step} = {12'd1003, 8'd108};
      5'd23:   {complement, step} = {12'd895,  8'd107};
      5'd24:   {complement, step} = {12'd788,  8'd105};
      5'd25:   {complement, step} = {12'd683,  8'd102};
      5'd26:   {complement, step} = {12'd581,  8'd101};
      5'd27:   {complement, step} = {12'd480,  8'd100};
      5'd28:   {complement, step} = {12'd380,  8'd97};
      5'd29:   {complement, step} = {12'd283,  8'd96};
      5'd30:   {complement, step} = {12'd187,  8'd95};
      default: {complement, step} = {12'd92,   8'd93};
    endcase
  end

  logic [4:0]  characteristic;
  logic [11:0] table_complement;
  logic [7:0]  table_step;
  logic [7:0]  fraction;
  logic        lookup_valid;
  logic        lookup_clk;

  dfe_clock_gate u_lookup_gate (
    .clk         (clk_core),
    .enable      (scattered_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    characteristic   <= 5'd19 - leading;
    table_complement <= complement;
    table_step       <= step;
    fraction         <= mantissa[7:0];
  end

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  // 81920 - L = 4096 (19 - n) + (4095 - T[k]) + 1 - ((step r) >> 8). Scaled
  // by 256, the floor of the product moves to the end, so the product and
  // the subtraction form one adder tree.
  logic [24:0] scaled;
  logic        attenuation_clk;

  assign scaled = {characteristic, table_complement, 8'd0} + 25'd511 - 25'(table_step) * 25'(fraction);

  dfe_clock_gate u_attenuation_gate (
    .clk         (clk_core),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (attenuation_clk)
  );

  always_ff @(posedge attenuation_clk) begin
    attenuation <= 17'(scaled >> 8);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lookup_valid      <= 1'b0;
      attenuation_valid <= 1'b0;
    end else begin
      lookup_valid      <= scattered_valid;
      attenuation_valid <= lookup_valid;
    end
  end

endmodule
