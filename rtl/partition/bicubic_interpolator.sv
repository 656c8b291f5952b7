// ============================================================================
// bicubic_interpolator.sv : shared multiplier array for the bicubic sums
// ============================================================================

module bicubic_interpolator #(
  parameter int MULTIPLIERS = 6
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic                  weight_valid,
  input  logic [3:0][13:0]      weight_x,
  input  logic [3:0][13:0]      weight_y,
  input  logic                  weight_odd_x,
  input  logic                  weight_odd_y,
  input  logic [3:0][3:0][31:0] gather_data,
  output logic                  interpolation_valid,
  output logic [15:0]           interpolation_first,
  output logic [15:0]           interpolation_second
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Phases count cycles from the pair's attenuation_valid, and weight_valid
  // marks phase 5. A product issued in phase d has its operands loaded in
  // phase d - 1 and is accumulated in phase d + 1. Product 8 * g + 4 * pi +
  // 2 * k + pj multiplies the node of bank 2 * pi + pj in gathered block g by
  // its short-axis weight, for path length k. Row sum s = 4 * P + 2 * pi + k
  // collects the four products of block row P (blocks 2 * P and 2 * P + 1),
  // row parity pi and path length k, and column product 32 + s multiplies it
  // by its long-axis weight into column sum 8 + k.
  localparam int PRODUCTS       = 40;
  localparam int ROW_PRODUCTS   = 32;
  localparam int ROW_SUMS       = 8;
  localparam int SUMS           = 10;
  localparam int UPPER_SUMS     = 4;
  localparam int ADDERS         = 6;
  localparam int FINAL_PRODUCTS = 4;
  localparam int INTERVAL       = (PRODUCTS + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int EARLY_LANES    = MULTIPLIERS - FINAL_PRODUCTS;
  localparam int FIRST_ISSUE    = 6;
  localparam int LAST_ISSUE     = 13;
  localparam int ISSUES         = LAST_ISSUE - FIRST_ISSUE + 1;
  localparam int WEIGHT_Y_COPY  = 9;
  localparam int WEIGHT_X_COPY  = 10;
  localparam int NONE           = 63;

  // Every lane works inside one window of INTERVAL phases, so pairs that
  // arrive INTERVAL or more cycles apart never meet on a lane. The late lanes
  // end on the last issue, where the final column products need them.
  function automatic int lane_first(input int lane);
    return (lane < EARLY_LANES) ? FIRST_ISSUE : LAST_ISSUE - INTERVAL + 1;
  endfunction

  function automatic bit lane_busy(input int lane, input int issue);
    return (issue >= lane_first(lane)) && (issue < lane_first(lane) + INTERVAL);
  endfunction

  // Products go in order into the free lane slots, phase by phase. The last
  // four column products wait for the final row sums and take the late lanes
  // in the last phase.
  function automatic int product_at(input int lane, input int issue);
    int slot;
    if (!lane_busy(lane, issue)) begin
      return NONE;
    end
    if (issue == LAST_ISSUE) begin
      return (lane >= EARLY_LANES) ? PRODUCTS - FINAL_PRODUCTS + lane - EARLY_LANES : NONE;
    end
    slot = 0;
    for (int phase = FIRST_ISSUE; phase <= issue; phase++) begin
      for (int other = 0; other < MULTIPLIERS; other++) begin
        if (lane_busy(other, phase) && (phase < issue || other < lane)) begin
          slot++;
        end
      end
    end
    return (slot < PRODUCTS - FINAL_PRODUCTS) ? slot : NONE;
  endfunction

  function automatic int sum_of(input int product);
    if (product >= ROW_PRODUCTS) begin
      return ROW_SUMS + product % 2;
    end
    return 4 * (product / 16) + 2 * ((product % 8) / 4) + (product % 4) / 2;
  endfunction

  // Row sums s and s + 4 share adder s, and column sums 8 and 9 use adders
  // 4 and 5.
  function automatic int adder_of(input int sum);
    return (sum < ROW_SUMS) ? sum % UPPER_SUMS : sum - UPPER_SUMS;
  endfunction

  function automatic int sum_of_adder(input int adder);
    return (adder < UPPER_SUMS) ? adder : adder + UPPER_SUMS;
  endfunction

  function automatic int sum_issue(input int sum, input bit last);
    int found;
    found = last ? 0 : LAST_ISSUE;
    for (int lane = 0; lane < MULTIPLIERS; lane++) begin
      for (int issue = FIRST_ISSUE; issue <= LAST_ISSUE; issue++) begin
        if (product_at(lane, issue) != NONE && sum_of(product_at(lane, issue)) == sum) begin
          if (last && issue > found) begin
            found = issue;
          end
          if (!last && issue < found) begin
            found = issue;
          end
        end
      end
    end
    return found;
  endfunction

  // Two products at most reach one sum in a phase, and the rank says which
  // adder input takes it.
  function automatic bit product_rank(input int lane, input int issue);
    bit rank;
    rank = 1'b0;
    for (int other = 0; other < lane; other++) begin
      if (product_at(other, issue) != NONE
          && sum_of(product_at(other, issue)) == sum_of(product_at(lane, issue))) begin
        rank = 1'b1;
      end
    end
    return rank;
  endfunction

  localparam int SLOT_BITS = MULTIPLIERS * ISSUES * 6;

  function automatic logic [SLOT_BITS-1:0] build_slots();
    logic [SLOT_BITS-1:0] entries;
    entries = '0;
    for (int lane = 0; lane < MULTIPLIERS; lane++) begin
      for (int issue = FIRST_ISSUE; issue <= LAST_ISSUE; issue++) begin
        entries[(lane * ISSUES + issue - FIRST_ISSUE) * 6 +: 6] = 6'(product_at(lane, issue));
      end
    end
    return entries;
  endfunction

  function automatic logic [MULTIPLIERS*ISSUES-1:0] build_ranks();
    logic [MULTIPLIERS*ISSUES-1:0] entries;
    entries = '0;
    for (int lane = 0; lane < MULTIPLIERS; lane++) begin
      for (int issue = FIRST_ISSUE; issue <= LAST_ISSUE; issue++) begin
        if (product_at(lane, issue) != NONE) begin
          entries[lane * ISSUES + issue - FIRST_ISSUE] = product_rank(lane, issue);
        end
      end
    end
    return entries;
  endfunction

  function automatic logic [SUMS*4-1:0] build_sum_issues(input bit last);
    logic [SUMS*4-1:0] entries;
    for (int sum = 0; sum < SUMS; sum++) begin
      entries[sum * 4 +: 4] = 4'(sum_issue(sum, last));
    end
    return entries;
  endfunction

  localparam logic [SLOT_BITS-1:0]            SLOT_PRODUCT = build_slots();
  localparam logic [MULTIPLIERS*ISSUES-1:0]   SLOT_RANK    = build_ranks();
  localparam logic [SUMS*4-1:0]               SUM_FIRST    = build_sum_issues(1'b0);
  localparam logic [SUMS*4-1:0]               SUM_LAST     = build_sum_issues(1'b1);

  function automatic int slot_product(input int lane, input int issue);
    return int'(SLOT_PRODUCT[(lane * ISSUES + issue - FIRST_ISSUE) * 6 +: 6]);
  endfunction

  function automatic bit slot_rank(input int lane, input int issue);
    return SLOT_RANK[lane * ISSUES + issue - FIRST_ISSUE];
  endfunction

  function automatic int sum_first(input int sum);
    return int'(SUM_FIRST[sum * 4 +: 4]);
  endfunction

  function automatic int sum_last(input int sum);
    return int'(SUM_LAST[sum * 4 +: 4]);
  endfunction

  // ==========================================================================
  // Pair phases
  // ==========================================================================
  logic [LAST_ISSUE+2:FIRST_ISSUE]   phase_register;
  logic [LAST_ISSUE+2:FIRST_ISSUE-1] pair_phase;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_register <= '0;
    end else begin
      phase_register <= pair_phase[LAST_ISSUE+1:FIRST_ISSUE-1];
    end
  end

  assign pair_phase = {phase_register, weight_valid};

  assign interpolation_valid = pair_phase[LAST_ISSUE+2];

  // ==========================================================================
  // Late weight copies
  // ==========================================================================
  // The short-axis weights arrive in phase 5 and the long-axis weights in
  // phase 6. Both inputs hold for five cycles at the shortest pair interval,
  // so each is copied once for the loads after that.
  logic             clock_weight_y_copy;
  logic             clock_weight_x_copy;
  logic [3:0][13:0] weight_y_late;
  logic [3:0][13:0] weight_x_late;
  logic             weight_odd_y_late;
  logic             weight_odd_x_late;

  dfe_clock_gate u_gate_weight_y_copy (
    .clk         (clk_core),
    .enable      (pair_phase[WEIGHT_Y_COPY]),
    .test_enable (scan_en),
    .gated_clk   (clock_weight_y_copy)
  );

  always_ff @(posedge clock_weight_y_copy) begin
    weight_y_late     <= weight_y;
    weight_odd_y_late <= weight_odd_y;
  end

  dfe_clock_gate u_gate_weight_x_copy (
    .clk         (clk_core),
    .enable      (pair_phase[WEIGHT_X_COPY]),
    .test_enable (scan_en),
    .gated_clk   (clock_weight_x_copy)
  );

  always_ff @(posedge clock_weight_x_copy) begin
    weight_x_late     <= weight_x;
    weight_odd_x_late <= weight_odd_x;
  end

  // ==========================================================================
  // Operand candidates
  // ==========================================================================
  // The node data of a bank goes to the multipliers unchanged. The window
  // parity only selects which weight slot a bank uses.
  logic [SUMS-1:0][29:0]           accumulator;
  logic [ADDERS-1:0][29:0]         adder_total;
  logic [PRODUCTS-1:0][17:0]       data_held;
  logic [ROW_SUMS-1:0][17:0]       row_sum_direct;
  logic [PRODUCTS-1:0][13:0]       weight_early;
  logic [PRODUCTS-1:0][13:0]       weight_late;

  always_comb begin
    for (int product = 0; product < ROW_PRODUCTS; product++) begin
      int block;
      int bank;
      int path;
      block = product / 8;
      bank  = 2 * ((product % 8) / 4) + product % 2;
      path  = (product % 4) / 2;

      data_held[product]    = {2'b00, gather_data[block][bank][16 * (1 - path) +: 16]};
      weight_early[product] = weight_y[{block[0], bank[0] ^ weight_odd_y}];
      weight_late[product]  = weight_y_late[{block[0], bank[0] ^ weight_odd_y_late}];
    end

    for (int product = ROW_PRODUCTS; product < PRODUCTS; product++) begin
      int row_sum;
      row_sum = product - ROW_PRODUCTS;

      data_held[product]      = accumulator[row_sum][29:12];
      row_sum_direct[row_sum] = adder_total[adder_of(row_sum)][29:12];
      weight_early[product]   = weight_x[{row_sum[2], row_sum[1] ^ weight_odd_x}];
      weight_late[product]    = weight_x_late[{row_sum[2], row_sum[1] ^ weight_odd_x_late}];
    end
  end

  // ==========================================================================
  // Operand selection
  // ==========================================================================
  // A column product issued two phases after the last product of its row sum
  // takes the row sum from the adder output, one cycle before the accumulator
  // holds it.
  logic [MULTIPLIERS-1:0][17:0] data_next;
  logic [MULTIPLIERS-1:0][13:0] weight_next;
  logic [MULTIPLIERS-1:0]       lane_load;
  logic [MULTIPLIERS-1:0]       lane_issue;

  always_comb begin
    for (int lane = 0; lane < MULTIPLIERS; lane++) begin
      data_next[lane]   = '0;
      weight_next[lane] = '0;
      lane_load[lane]   = 1'b0;
      lane_issue[lane]  = 1'b0;

      for (int issue = FIRST_ISSUE; issue <= LAST_ISSUE; issue++) begin
        if (slot_product(lane, issue) != NONE) begin
          lane_issue[lane] = lane_issue[lane] | pair_phase[issue];

          if (pair_phase[issue - 1]) begin
            lane_load[lane] = 1'b1;

            if (slot_product(lane, issue) >= ROW_PRODUCTS
                && issue == sum_last(slot_product(lane, issue) - ROW_PRODUCTS) + 2) begin
              data_next[lane] = data_next[lane] | row_sum_direct[slot_product(lane, issue) - ROW_PRODUCTS];
            end else begin
              data_next[lane] = data_next[lane] | data_held[slot_product(lane, issue)];
            end

            if (issue - 1 <= (slot_product(lane, issue) < ROW_PRODUCTS ? WEIGHT_Y_COPY : WEIGHT_X_COPY)) begin
              weight_next[lane] = weight_next[lane] | weight_early[slot_product(lane, issue)];
            end else begin
              weight_next[lane] = weight_next[lane] | weight_late[slot_product(lane, issue)];
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Multiplier lanes
  // ==========================================================================
  logic [MULTIPLIERS-1:0][29:0] product_value;

  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_lane
    logic        clock_operand;
    logic        clock_product;
    logic [17:0] operand_data;
    logic [13:0] operand_weight;
    logic [29:0] product;

    dfe_clock_gate u_gate_operand (
      .clk         (clk_core),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (clock_operand)
    );

    always_ff @(posedge clock_operand) begin
      operand_data   <= data_next[lane];
      operand_weight <= weight_next[lane];
    end

    dfe_clock_gate u_gate_product (
      .clk         (clk_core),
      .enable      (lane_issue[lane]),
      .test_enable (scan_en),
      .gated_clk   (clock_product)
    );

    always_ff @(posedge clock_product) begin
      product <= 30'($signed(operand_data) * $signed(operand_weight));
    end

    assign product_value[lane] = product;
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================
  // Each sum starts from 2048, so that the rounded result is the accumulator
  // shifted right by 12. Every product and every complete sum lies within
  // +-2^29 (weights -304 to 4096, row sums -8208 to 73727), so 30 bits carry
  // them exactly. A row sum of the first block row and the one of the second
  // block row with the same parity and path length are never updated in the
  // same phase, so they share one adder, and each column sum has its own.
  logic [SUMS-1:0]         sum_update;
  logic [ADDERS-1:0][29:0] port_first;
  logic [ADDERS-1:0][29:0] port_second;
  logic [ADDERS-1:0]       adder_start;
  logic [ADDERS-1:0]       adder_upper;

  always_comb begin
    for (int sum = 0; sum < SUMS; sum++) begin
      sum_update[sum] = 1'b0;
    end

    for (int adder = 0; adder < ADDERS; adder++) begin
      port_first[adder]  = '0;
      port_second[adder] = '0;
      adder_start[adder] = 1'b0;
      adder_upper[adder] = 1'b0;
    end

    for (int lane = 0; lane < MULTIPLIERS; lane++) begin
      for (int issue = FIRST_ISSUE; issue <= LAST_ISSUE; issue++) begin
        if (slot_product(lane, issue) != NONE && pair_phase[issue + 1]) begin
          sum_update[sum_of(slot_product(lane, issue))] = 1'b1;
          if (slot_rank(lane, issue)) begin
            port_second[adder_of(sum_of(slot_product(lane, issue)))] =
              port_second[adder_of(sum_of(slot_product(lane, issue)))] | product_value[lane];
          end else begin
            port_first[adder_of(sum_of(slot_product(lane, issue)))] =
              port_first[adder_of(sum_of(slot_product(lane, issue)))] | product_value[lane];
          end
        end
      end
    end

    for (int sum = 0; sum < SUMS; sum++) begin
      if (pair_phase[sum_first(sum) + 1]) begin
        adder_start[adder_of(sum)] = 1'b1;
      end
      if (sum >= UPPER_SUMS && sum < ROW_SUMS && sum_update[sum]) begin
        adder_upper[adder_of(sum)] = 1'b1;
      end
    end

    for (int adder = 0; adder < ADDERS; adder++) begin
      if (adder_start[adder]) begin
        adder_total[adder] = 30'd2048 + port_first[adder] + port_second[adder];
      end else if (adder_upper[adder]) begin
        adder_total[adder] = accumulator[adder + UPPER_SUMS] + port_first[adder] + port_second[adder];
      end else begin
        adder_total[adder] = accumulator[sum_of_adder(adder)] + port_first[adder] + port_second[adder];
      end
    end
  end

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    logic        clock_sum;
    logic [29:0] total;

    dfe_clock_gate u_gate_sum (
      .clk         (clk_core),
      .enable      (sum_update[sum]),
      .test_enable (scan_en),
      .gated_clk   (clock_sum)
    );

    always_ff @(posedge clock_sum) begin
      total <= adder_total[adder_of(sum)];
    end

    assign accumulator[sum] = total;
  end

  // ==========================================================================
  // Path lengths
  // ==========================================================================
  function automatic logic [15:0] path_length(input logic [17:0] quotient);
    if (quotient[17]) begin
      return 16'd0;
    end
    if (quotient[16]) begin
      return 16'hFFFF;
    end
    return quotient[15:0];
  endfunction

  // The final sums are registered here and clamped behind the register, so
  // that only a register-to-register move reaches the result port on the far
  // side of the partition.
  logic        clock_final;
  logic [17:0] final_first;
  logic [17:0] final_second;

  dfe_clock_gate u_gate_final (
    .clk         (clk_core),
    .enable      (pair_phase[LAST_ISSUE+1]),
    .test_enable (scan_en),
    .gated_clk   (clock_final)
  );

  always_ff @(posedge clock_final) begin
    final_first  <= adder_total[adder_of(ROW_SUMS)][29:12];
    final_second <= adder_total[adder_of(ROW_SUMS + 1)][29:12];
  end

  assign interpolation_first  = path_length(final_first);
  assign interpolation_second = path_length(final_second);

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  // verilator lint_off SYNCASYNCNET
  for (genvar adder = 0; adder < UPPER_SUMS; adder++) begin : g_adder_check
    assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      !(sum_update[adder] && sum_update[adder + UPPER_SUMS]));
  end

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    weight_valid |-> !(|pair_phase[FIRST_ISSUE+INTERVAL-2:FIRST_ISSUE]));
  // verilator lint_on SYNCASYNCNET

endmodule
