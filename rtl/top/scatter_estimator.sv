// ============================================================================
// scatter_estimator.sv : tile intensity sums and separable scatter kernel
// ============================================================================

module scatter_estimator (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        report_valid,
  input  logic [1:0]  report_partition,
  input  logic [2:0]  report_tile,
  input  logic [15:0] report_top,
  input  logic [15:0] report_bottom,

  input  logic        view_end,
  input  logic        invalidate,
  output logic        view_ready,

  input  logic        kernel_write,
  input  logic [3:0]  kernel_address,
  input  logic [15:0] kernel_value,

  output logic        west_estimate_valid,
  output logic [15:0] west_estimate_value,
  output logic [1:0]  east_estimate_valid,
  output logic [19:0] east_estimate_data,
  input  logic [1:0]  east_estimate_ready,
  input  logic        estimates_delivered,
  output logic        update_done
);

  localparam int TILES = 32;
  localparam int TAPS  = 10;

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_FINISH  = 2'd1;
  localparam logic [1:0] MODE_COLUMNS = 2'd2;
  localparam logic [1:0] MODE_DELIVER = 2'd3;

  logic [1:0] mode;

  // ==========================================================================
  // Kernel
  // ==========================================================================

  // h[0..4] at 0 to 4, v[0..4] at 5 to 9
  logic [TAPS-1:0][15:0] shadow;
  logic [TAPS-1:0][15:0] active;
  logic        activate_clk;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_shadow
    logic        shadow_clk;
    logic [15:0] value;

    // Gates of registers with a reset stay open in reset, so that the reset
    // acts at a clock edge from any start state
    dfe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      ((kernel_write & (kernel_address == 4'(tap))) | ~rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        value <= 16'd0;
      end else begin
        value <= kernel_value;
      end
    end

    assign shadow[tap] = value;
  end

  dfe_clock_gate u_activate_gate (
    .clk         (clk_core),
    .enable      (update_done | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (activate_clk)
  );

  always_ff @(posedge activate_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

  // ==========================================================================
  // Report register
  // ==========================================================================

  // Sum index is tile row * 8 + tile column, the tile column being
  // 2 * partition + the tile's column half.
  logic        report_held;
  logic [4:0]  report_index;
  logic [15:0] report_top_held;
  logic [15:0] report_bottom_held;
  logic [1:0]  report_row;
  logic        report_clk;

  dfe_clock_gate u_report_gate (
    .clk         (clk_core),
    .enable      (report_valid),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_index       <= {report_tile[2:1], report_partition, report_tile[0]};
    report_top_held    <= report_top;
    report_bottom_held <= report_bottom;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      report_held <= 1'b0;
    end else begin
      report_held <= report_valid;
    end
  end

  assign report_row = report_index[4:3];

  // ==========================================================================
  // Tile sums
  // ==========================================================================

  // One read port, shared by the accumulation (first) and the row passes.
  // An entry whose valid bit is clear reads as zero. A report reads its sum
  // in the cycle after the report register and writes it back one cycle
  // later. A report that follows one to the same tile takes the new sum from
  // the adder, and a row pass waits while the tile it reads is being written.
  logic [TILES-1:0][47:0] sums;
  logic [TILES-1:0] sums_written;
  logic [TILES-1:0] sums_present;
  logic [4:0]       read_index;
  logic [47:0]      read_word;
  logic [23:0]      read_top;
  logic [23:0]      read_bottom;
  logic             add_valid;
  logic [4:0]       add_index;
  logic [47:0]      add_sum;
  logic [15:0]      add_top;
  logic [15:0]      add_bottom;
  logic [24:0]      added_top;
  logic [24:0]      added_bottom;
  logic [47:0]      accumulated;
  logic [4:0]       pass_index;
  logic             pass_conflict;
  logic             finalize;
  logic             add_clk;
  logic             sums_clk;

  assign read_index  = report_held ? report_index : pass_index;
  assign read_word   = sums_written[read_index] ? sums[read_index] : 48'd0;
  assign read_top    = read_word[47:24];
  assign read_bottom = read_word[23:0];

  // Read stage
  dfe_clock_gate u_add_gate (
    .clk         (clk_core),
    .enable      (report_held),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_index  <= report_index;
    add_sum    <= (add_valid & (add_index == report_index)) ? accumulated : read_word;
    add_top    <= report_top_held;
    add_bottom <= report_bottom_held;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= report_held;
    end
  end

  // Add, saturate and write stage
  assign added_top    = {1'b0, add_sum[47:24]} + {9'd0, add_top};
  assign added_bottom = {1'b0, add_sum[23:0]} + {9'd0, add_bottom};
  assign accumulated  = {added_top[24] ? 24'hFFFFFF : added_top[23:0],
                         added_bottom[24] ? 24'hFFFFFF : added_bottom[23:0]};

  for (genvar tile = 0; tile < TILES; tile++) begin : g_sum
    logic        sum_clk;
    logic [47:0] value;

    dfe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (add_valid & (add_index == 5'(tile))),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      value <= accumulated;
    end

    assign sums[tile] = value;
  end

  dfe_clock_gate u_sums_gate (
    .clk         (clk_core),
    .enable      (add_valid | finalize | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sums_written <= '0;
    end else if (finalize) begin
      sums_written <= '0;
    end else begin
      sums_written[add_index] <= 1'b1;
    end
  end

  // Entries written or being written
  always_comb begin
    sums_present = sums_written;
    if (add_valid) begin
      sums_present[add_index] = 1'b1;
    end
  end

  // ==========================================================================
  // Row state
  // ==========================================================================

  // H of tile rows 0 to 2 is kept. A row's pass runs once a later row has
  // reported, and again at the view end if a report for the row came during
  // or after it. Row 3 is taken from the sums during the vertical pass.
  logic [2:0] row_has_data;
  logic [2:0] row_done;
  logic [2:0] row_candidate;
  logic [1:0] row_seen;
  logic [1:0] start_row;
  logic       pass_active;
  logic       pass_dirty;
  logic [1:0] pass_row;
  logic       pass_start;
  logic       pass_complete;
  logic       sums_valid;
  logic       zero_output;
  logic       invalidate_pending;

  for (genvar row = 0; row < 3; row++) begin : g_row
    assign row_has_data[row]  = |sums_present[8*row +: 8];
    assign row_candidate[row] = row_has_data[row]
                              & ~row_done[row]
                              & (((mode == MODE_IDLE) & (row_seen > 2'(row)))
                                | ((mode == MODE_FINISH) & ~zero_output & ~report_held));
  end

  always_comb begin
    start_row = 2'd2;
    for (int row = 2; row >= 0; row--) begin
      if (row_candidate[row]) begin
        start_row = 2'(row);
      end
    end
  end

  assign pass_start = ~pass_active & (|row_candidate);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      row_done    <= 3'd0;
      row_seen    <= 2'd0;
      pass_active <= 1'b0;
      pass_dirty  <= 1'b0;
      pass_row    <= 2'd0;
    end else begin
      for (int row = 0; row < 3; row++) begin
        if (finalize | (report_held & (report_row == 2'(row)))) begin
          row_done[row] <= 1'b0;
        end else if (pass_complete & (pass_row == 2'(row)) & ~pass_dirty) begin
          row_done[row] <= 1'b1;
        end
      end
      if (finalize) begin
        row_seen <= 2'd0;
      end else if (report_held & (report_row > row_seen)) begin
        row_seen <= report_row;
      end
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_dirty  <= 1'b0;
        pass_row    <= start_row;
      end else begin
        if (pass_complete) begin
          pass_active <= 1'b0;
        end
        if (pass_active & report_held & (report_row == pass_row)) begin
          pass_dirty <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // View update control
  // ==========================================================================

  logic columns_complete;

  assign view_ready  = (mode == MODE_IDLE);
  assign update_done = (mode == MODE_DELIVER) & estimates_delivered;
  assign finalize    = update_done;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mode               <= MODE_IDLE;
      sums_valid         <= 1'b0;
      zero_output        <= 1'b0;
      invalidate_pending <= 1'b0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          if (view_end) begin
            mode        <= MODE_FINISH;
            zero_output <= ~sums_valid;
          end
          if (invalidate) begin
            sums_valid <= 1'b0;
          end
        end
        // The sweep reads the sums without a bypass, so it waits for the
        // last report's write.
        MODE_FINISH: begin
          if (~pass_active & ~pass_start & ~report_held & ~add_valid) begin
            mode <= MODE_COLUMNS;
          end
        end
        MODE_COLUMNS: begin
          if (columns_complete) begin
            mode <= MODE_DELIVER;
          end
        end
        default: begin
          if (update_done) begin
            mode <= MODE_IDLE;
          end
        end
      endcase
      if (mode != MODE_IDLE) begin
        if (update_done) begin
          sums_valid         <= ~(invalidate_pending | invalidate);
          invalidate_pending <= 1'b0;
        end else if (invalidate) begin
          invalidate_pending <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Horizontal taps
  // ==========================================================================

  // Taps k with 0 <= c + k - 2 <= 7 for column c
  function automatic logic [2:0] first_tap(input logic [2:0] column);
    first_tap = (column < 3'd2) ? (3'd2 - column) : 3'd0;
  endfunction

  function automatic logic [2:0] last_tap(input logic [2:0] column);
    last_tap = (column > 3'd5) ? 3'(4'd9 - {1'b0, column}) : 3'd4;
  endfunction

  // ==========================================================================
  // Row pass sequencer
  // ==========================================================================

  logic [2:0] row_pass_column;
  logic [2:0] row_pass_tap;
  logic       row_pass_issued;
  logic       row_pass_issue;
  logic       row_pass_last;
  logic [2:0] row_pass_source;

  assign row_pass_issue  = pass_active & ~row_pass_issued & ~report_held & ~pass_conflict;
  assign row_pass_last   = (row_pass_tap == last_tap(row_pass_column));
  assign row_pass_source = row_pass_column + row_pass_tap - 3'd2;
  assign pass_conflict   = add_valid & (add_index == {pass_row, row_pass_source});

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      row_pass_column <= 3'd0;
      row_pass_tap    <= 3'd2;
      row_pass_issued <= 1'b1;
    end else if (pass_start) begin
      row_pass_column <= 3'd0;
      row_pass_tap    <= 3'd2;
      row_pass_issued <= 1'b0;
    end else if (row_pass_issue) begin
      if (row_pass_last) begin
        row_pass_column <= row_pass_column + 3'd1;
        row_pass_tap    <= first_tap(row_pass_column + 3'd1);
        row_pass_issued <= (row_pass_column == 3'd7);
      end else begin
        row_pass_tap <= row_pass_tap + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Column sweep sequencer
  // ==========================================================================

  // For each column, H of row 3 from the sums, then output row r from rows
  // max(0, r - 2) to min(3, r + 2) of H. The first use of row 3 comes seven
  // operations after its last tap, when it has long been written.
  logic [2:0] sweep_column;
  logic       sweep_vertical;
  logic [2:0] sweep_tap;
  logic [1:0] sweep_row;
  logic [1:0] sweep_source;
  logic       sweep_issued;
  logic       sweep_issue;
  logic       row3_present;
  logic       sweep_first;
  logic       sweep_last;
  logic       sweep_rotate;
  logic [2:0] sweep_source_column;
  logic [3:0] sweep_weight;
  logic       holder_blocked;

  function automatic logic [1:0] first_source(input logic [1:0] row);
    first_source = (row == 2'd3) ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [1:0] last_source(input logic [1:0] row);
    last_source = (row == 2'd0) ? 2'd2 : 2'd3;
  endfunction

  always_comb begin
    if (sweep_vertical) begin
      sweep_first = (sweep_source == first_source(sweep_row));
      sweep_last  = (sweep_source == last_source(sweep_row));
    end else begin
      sweep_first = (sweep_tap == first_tap(sweep_column));
      sweep_last  = (sweep_tap == last_tap(sweep_column));
    end
  end

  // A row 3 without sums has H = 0, so its taps are skipped.
  assign row3_present        = |sums_present[31:24];
  assign sweep_issue         = (mode == MODE_COLUMNS) & ~sweep_issued & ~(sweep_vertical & sweep_first & holder_blocked);
  assign sweep_rotate        = sweep_issue & sweep_vertical & sweep_last & (sweep_row == 2'd3);
  assign sweep_source_column = sweep_column + sweep_tap - 3'd2;
  assign sweep_weight        = 4'd7 + {2'd0, sweep_source} - {2'd0, sweep_row};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sweep_column   <= 3'd0;
      sweep_vertical <= 1'b0;
      sweep_tap      <= 3'd2;
      sweep_row      <= 2'd0;
      sweep_source   <= 2'd0;
      sweep_issued   <= 1'b1;
    end else if (mode == MODE_FINISH) begin
      sweep_column   <= 3'd0;
      sweep_vertical <= ~row3_present;
      sweep_tap      <= 3'd2;
      sweep_row      <= 2'd0;
      sweep_source   <= 2'd0;
      sweep_issued   <= 1'b0;
    end else if (sweep_issue) begin
      if (!sweep_vertical) begin
        if (sweep_last) begin
          sweep_vertical <= 1'b1;
          sweep_row      <= 2'd0;
          sweep_source   <= 2'd0;
        end else begin
          sweep_tap <= sweep_tap + 3'd1;
        end
      end else if (sweep_last) begin
        sweep_row    <= sweep_row + 2'd1;
        sweep_source <= first_source(sweep_row + 2'd1);
        if (sweep_row == 2'd3) begin
          sweep_column   <= sweep_column + 3'd1;
          sweep_vertical <= ~row3_present;
          sweep_tap      <= first_tap(sweep_column + 3'd1);
          sweep_issued   <= (sweep_column == 3'd7);
        end
      end else begin
        sweep_source <= sweep_source + 2'd1;
      end
    end
  end

  assign pass_index = row_pass_issue ? {pass_row, row_pass_source} : {2'd3, sweep_source_column};

  // ==========================================================================
  // Horizontal results
  // ==========================================================================

  // Eight slots, one a tile column, each holding H of rows 0 to 2 of both
  // layers at entry 3 * layer + row. The slots rotate by one column after
  // each column of a pass, so only slot 0 is read or written.
  logic [7:0][5:0][26:0] store;
  logic [2:0]            store_column;
  logic                  rotate;
  logic                  row_write;
  logic [1:0][26:0]      horizontal_value;
  logic [1:0][26:0]      row3_value;
  logic                  stage3_rotate;

  assign rotate = stage3_rotate | sweep_rotate;

  for (genvar slot = 1; slot < 8; slot++) begin : g_slot
    logic             slot_clk;
    logic [5:0][26:0] value;

    dfe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (rotate),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= store[(slot + 1) % 8];
    end

    assign store[slot] = value;
  end

  for (genvar entry = 0; entry < 6; entry++) begin : g_head
    logic        head_write;
    logic        head_clk;
    logic [26:0] value;

    assign head_write = row_write & (2'(entry % 3) == pass_row);

    dfe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (rotate | head_write),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rotate) begin
        value <= store[1][entry];
      end else begin
        value <= horizontal_value[entry / 3];
      end
    end

    assign store[0][entry] = value;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      store_column <= 3'd0;
    end else if (rotate) begin
      store_column <= store_column + 3'd1;
    end
  end

  // ==========================================================================
  // Multiply and accumulate lanes
  // ==========================================================================

  // Lane 0 is the top layer, lane 1 the bottom. Issue, then one stage for the
  // multiply on registered operands, then one for the accumulation. The
  // multiply stage keeps the products of the low and high bytes of the tap
  // apart, and the accumulation adds both, so that neither stage holds a
  // whole 27x16 product and its final carry chain.
  logic             issue;
  logic             issue_sums;
  logic [1:0][26:0] issue_a;
  logic [15:0]      issue_b;
  logic [1:0]       issue_source;
  logic             source_kept;
  logic             stage1_valid;
  logic             stage1_vertical;
  logic             stage1_inline;
  logic             stage1_first;
  logic             stage1_last;
  logic             stage1_pass_end;
  logic [2:0]       stage1_column;
  logic [1:0]       stage1_row;
  logic [1:0][26:0] stage1_a;
  logic [15:0]      stage1_b;
  logic             stage2_valid;
  logic             stage2_vertical;
  logic             stage2_inline;
  logic             stage2_first;
  logic             stage2_last;
  logic             stage2_pass_end;
  logic [2:0]       stage2_column;
  logic [1:0]       stage2_row;
  logic [1:0][34:0] stage2_low;
  logic [1:0][34:0] stage2_high;
  logic [1:0][45:0] accumulator;
  logic [1:0][45:0] sum;
  logic             stage3_pass_end;
  logic             stage1_clk;
  logic             stage2_clk;
  logic             accumulator_clk;
  logic             row3_clk;

  assign issue        = row_pass_issue | sweep_issue;
  assign issue_sums   = row_pass_issue | (sweep_issue & ~sweep_vertical);
  assign issue_source = sweep_source;
  assign source_kept  = (issue_source == 2'd3) ? row3_present : (row_done[issue_source] & ~zero_output);

  always_comb begin
    if (issue_sums) begin
      issue_a[0] = {3'd0, read_top};
      issue_a[1] = {3'd0, read_bottom};
      issue_b    = active[{1'b0, row_pass_issue ? row_pass_tap : sweep_tap}];
    end else if (issue_source == 2'd3) begin
      issue_a[0] = source_kept ? row3_value[0] : 27'd0;
      issue_a[1] = source_kept ? row3_value[1] : 27'd0;
      issue_b    = active[sweep_weight];
    end else begin
      issue_a[0] = source_kept ? store[0][issue_source] : 27'd0;
      issue_a[1] = source_kept ? store[0][3 + issue_source] : 27'd0;
      issue_b    = active[sweep_weight];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage1_valid    <= 1'b0;
      stage2_valid    <= 1'b0;
      stage3_rotate   <= 1'b0;
      stage3_pass_end <= 1'b0;
    end else begin
      stage1_valid    <= issue;
      stage2_valid    <= stage1_valid;
      stage3_rotate   <= stage2_valid & ~stage2_vertical & ~stage2_inline & stage2_last;
      stage3_pass_end <= stage2_valid & ~stage2_vertical & ~stage2_inline & stage2_pass_end;
    end
  end

  dfe_clock_gate u_stage1_gate (
    .clk         (clk_core),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_vertical <= sweep_issue & sweep_vertical;
    stage1_inline   <= sweep_issue & ~sweep_vertical;
    stage1_first    <= row_pass_issue ? (row_pass_tap == first_tap(row_pass_column)) : sweep_first;
    stage1_last     <= row_pass_issue ? row_pass_last : sweep_last;
    stage1_pass_end <= row_pass_issue & row_pass_last & (row_pass_column == 3'd7);
    stage1_column   <= sweep_column;
    stage1_row      <= sweep_row;
    stage1_a        <= issue_a;
    stage1_b        <= issue_b;
  end

  dfe_clock_gate u_stage2_gate (
    .clk         (clk_core),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_vertical   <= stage1_vertical;
    stage2_inline     <= stage1_inline;
    stage2_first      <= stage1_first;
    stage2_last       <= stage1_last;
    stage2_pass_end   <= stage1_pass_end;
    stage2_column     <= stage1_column;
    stage2_row        <= stage1_row;
    stage2_low[0]     <= stage1_a[0] * stage1_b[7:0];
    stage2_low[1]     <= stage1_a[1] * stage1_b[7:0];
    stage2_high[0]    <= stage1_a[0] * stage1_b[15:8];
    stage2_high[1]    <= stage1_a[1] * stage1_b[15:8];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign sum[lane]              = (stage2_first ? 46'd0 : accumulator[lane])
                                  + {11'd0, stage2_low[lane]}
                                  + {3'd0, stage2_high[lane], 8'd0};
    assign horizontal_value[lane] = sum[lane][42:16];
  end

  dfe_clock_gate u_accumulator_gate (
    .clk         (clk_core),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= sum;
  end

  dfe_clock_gate u_row3_gate (
    .clk         (clk_core),
    .enable      (stage2_valid & stage2_inline & stage2_last),
    .test_enable (scan_en),
    .gated_clk   (row3_clk)
  );

  always_ff @(posedge row3_clk) begin
    row3_value <= horizontal_value;
  end

  assign row_write     = stage2_valid & ~stage2_vertical & ~stage2_inline & stage2_last;
  assign pass_complete = stage3_pass_end;

  // ==========================================================================
  // Estimate output
  // ==========================================================================

  // E = min(V >> 22, 65535). Both layers of one tile complete together and
  // leave one a cycle, the top layer first.
  logic [1:0]  holder_count;
  logic [15:0] holder_top;
  logic [15:0] holder_bottom;
  logic [2:0]  holder_column;
  logic [1:0]  holder_row;
  logic        holder_load;
  logic        emit_layer;
  logic [15:0] emit_value;
  logic        emit;
  logic        holder_clk;

  function automatic logic [15:0] estimate(input logic [23:0] scaled);
    estimate = (scaled[23:16] != 8'd0) ? 16'hFFFF : scaled[15:0];
  endfunction

  assign holder_load = stage2_valid & stage2_vertical & stage2_last;
  assign emit_layer  = (holder_count == 2'd1);
  assign emit_value  = emit_layer ? holder_bottom : holder_top;

  assign west_estimate_valid    = (holder_count != 2'd0) & ~holder_column[1];
  assign west_estimate_value    = emit_value;
  assign east_estimate_valid[0] = (holder_count != 2'd0) & holder_column[1] & ~holder_column[2];
  assign east_estimate_valid[1] = (holder_count != 2'd0) & holder_column[1] & holder_column[2];
  assign east_estimate_data     = {emit_layer, holder_row, holder_column[0], emit_value};
  assign emit                   = west_estimate_valid | (|(east_estimate_valid & east_estimate_ready));
  assign holder_blocked         = (holder_count != 2'd0) & ~emit;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      holder_count <= 2'd0;
    end else if (holder_load) begin
      holder_count <= 2'd2;
    end else if (emit) begin
      holder_count <= holder_count - 2'd1;
    end
  end

  dfe_clock_gate u_holder_gate (
    .clk         (clk_core),
    .enable      (holder_load),
    .test_enable (scan_en),
    .gated_clk   (holder_clk)
  );

  always_ff @(posedge holder_clk) begin
    holder_top    <= zero_output ? 16'd0 : estimate(sum[0][45:22]);
    holder_bottom <= zero_output ? 16'd0 : estimate(sum[1][45:22]);
    holder_column <= stage2_column;
    holder_row    <= stage2_row;
  end

  assign columns_complete = sweep_issued & ~stage1_valid & ~stage2_valid & (holder_count == 2'd0);

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    holder_load |-> ((holder_count == 2'd0) || (holder_count == 2'd1 && emit)));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    (pass_start || (mode == MODE_COLUMNS && $past(mode) == MODE_FINISH)) |-> (store_column == 3'd0));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    report_held |-> (mode == MODE_IDLE || mode == MODE_FINISH));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    !(row_write && rotate));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    !(row_pass_issue && sweep_issue));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    (row_pass_issue || sweep_issue) |-> !(add_valid && add_index == pass_index));

endmodule
