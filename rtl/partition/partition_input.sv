// ============================================================================
// partition_input.sv : bus capture, beat decode, pair launch and registers
// ============================================================================

module partition_input #(
  parameter int MULTIPLIERS = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        bus_valid,
  output logic        bus_ready,
  input  logic [2:0]  bus_kind,
  input  logic [51:0] bus_data,

  input  logic        result_taken,

  output logic        read_launch,
  output logic [8:0]  read_channel,
  output logic        channel_write_valid,
  output logic [8:0]  channel_write_entry,
  output logic [63:0] channel_write_data,

  output logic        pair_valid,
  output logic [19:0] pair_top,
  output logic [19:0] pair_bottom,
  output logic [2:0]  pair_tile,
  output logic        left_present,
  output logic        neighbour_present,
  output logic [19:0] neighbour_top,
  output logic [19:0] neighbour_bottom,

  output logic [15:0] crosstalk_left_top,
  output logic [15:0] crosstalk_centre_top,
  output logic [15:0] crosstalk_right_top,
  output logic [15:0] crosstalk_left_bottom,
  output logic [15:0] crosstalk_centre_bottom,
  output logic [15:0] crosstalk_right_bottom,
  output logic [15:0] leakage_into_top,
  output logic [15:0] leakage_into_bottom,
  output logic [15:0] scale_x,
  output logic [19:0] offset_x,
  output logic [15:0] scale_y,
  output logic [19:0] offset_y,
  output logic        coefficient_update,

  output logic        estimate_write_valid,
  output logic        estimate_layer,
  output logic [2:0]  estimate_tile,
  output logic [15:0] estimate_value,

  output logic        calibration_write_valid,
  output logic [10:0] calibration_write_address,
  output logic [31:0] calibration_write_data
);

  localparam int PAIR_INTERVAL = (40 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam logic [2:0] WINDOW_AGE = 3'(PAIR_INTERVAL - 3);
  localparam logic [3:0] RESULT_CREDITS = 4'd8;

  localparam logic [2:0] KIND_PAIR         = 3'd0;
  localparam logic [2:0] KIND_NEIGHBOUR    = 3'd1;
  localparam logic [2:0] KIND_NO_NEIGHBOUR = 3'd2;
  localparam logic [2:0] KIND_WRITE        = 3'd3;
  localparam logic [2:0] KIND_MARKER       = 3'd4;
  localparam logic [2:0] KIND_ESTIMATE     = 3'd5;

  localparam logic [3:0] TABLE_CHANNEL     = 4'd0;
  localparam logic [3:0] TABLE_CALIBRATION = 4'd1;
  localparam logic [3:0] TABLE_COEFFICIENT = 4'd2;

  // ==========================================================================
  // Bus capture
  // ==========================================================================

  // Each bus pin goes straight into a register. The kind and data registers
  // load whenever bus_ready is high, and a beat counts only if it was offered
  // while bus_ready was high.
  logic        capture_offered;
  logic        capture_ready;
  logic        capture_valid;
  logic [2:0]  capture_kind;
  logic [51:0] capture_data;
  logic        capture_clk;

  dfe_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (bus_ready),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_offered <= 1'b0;
      capture_ready   <= 1'b0;
    end else begin
      capture_offered <= bus_valid;
      capture_ready   <= bus_ready;
    end
  end

  assign capture_valid = capture_offered & capture_ready;

  always_ff @(posedge capture_clk) begin
    capture_kind <= bus_kind;
    capture_data <= bus_data;
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic        capture_pair;
  logic        capture_neighbour;
  logic        capture_write;
  logic        capture_marker;
  logic [3:0]  write_table;
  logic [11:0] write_address;
  logic [31:0] write_value;

  assign capture_pair      = capture_valid & (capture_kind == KIND_PAIR);
  assign capture_neighbour = capture_valid & ((capture_kind == KIND_NEIGHBOUR) | (capture_kind == KIND_NO_NEIGHBOUR));
  assign capture_write     = capture_valid & (capture_kind == KIND_WRITE);
  assign capture_marker    = capture_valid & (capture_kind == KIND_MARKER);

  assign write_table   = capture_data[51:48];
  assign write_address = capture_data[43:32];
  assign write_value   = capture_data[31:0];

  // ==========================================================================
  // Pending pair and neighbour beat
  // ==========================================================================

  // The pair beat waits here for its neighbour beat. With bus_ready as below,
  // this register and the capture register are the whole input queue.
  logic        pending_valid;
  logic [19:0] pending_top;
  logic [19:0] pending_bottom;
  logic [2:0]  pending_row;
  logic [5:0]  pending_column;
  logic        pending_clk;

  dfe_clock_gate u_pending_gate (
    .clk         (clk_core),
    .enable      (capture_pair),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_top    <= capture_data[51:32];
    pending_bottom <= capture_data[31:12];
    pending_row    <= capture_data[8:6];
    pending_column <= capture_data[5:0];
  end

  logic        neighbour_clk;

  // Gates of registers with a reset stay open in reset, so that the reset
  // acts at a clock edge from any start state
  dfe_clock_gate u_neighbour_gate (
    .clk         (clk_core),
    .enable      (capture_neighbour | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (neighbour_clk)
  );

  always_ff @(posedge neighbour_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      neighbour_present <= 1'b0;
    end else begin
      neighbour_present <= (capture_kind == KIND_NEIGHBOUR);
    end
  end

  always_ff @(posedge neighbour_clk) begin
    neighbour_top    <= capture_data[51:32];
    neighbour_bottom <= capture_data[31:12];
  end

  // ==========================================================================
  // Pair launch
  // ==========================================================================

  // A pair beat starts the channel-table reads at once. The launch stands if
  // the neighbour beat is captured in the next cycle, and otherwise the pair
  // is launched again from the pending register when its neighbour arrives.
  logic launch;
  logic relaunch;
  logic launched;
  logic relaunched;
  logic confirm;

  assign relaunch = pending_valid & capture_neighbour & ~launched;
  assign launch   = capture_pair | relaunch;
  assign confirm  = launched & (relaunched | capture_neighbour);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_valid <= 1'b0;
      launched      <= 1'b0;
      relaunched    <= 1'b0;
      pair_valid    <= 1'b0;
    end else begin
      pending_valid <= capture_pair | (pending_valid & ~capture_neighbour);
      launched      <= launch;
      relaunched    <= relaunch;
      pair_valid    <= confirm;
    end
  end

  assign read_launch  = launch;
  assign read_channel = capture_pair ? capture_data[8:0] : {pending_row, pending_column};

  assign pair_top    = pending_top;
  assign pair_bottom = pending_bottom;
  assign pair_tile   = {pending_row[2:1], pending_column[5]};

  // ==========================================================================
  // Left neighbour
  // ==========================================================================

  logic       kept_valid;
  logic [2:0] kept_row;
  logic [5:0] kept_column;
  logic       follows_kept;
  logic       kept_clk;

  assign follows_kept = kept_valid & (kept_row == pending_row) & ({1'b0, kept_column} + 7'd1 == {1'b0, pending_column});

  dfe_clock_gate u_kept_gate (
    .clk         (clk_core),
    .enable      (confirm | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      left_present <= 1'b0;
      kept_row     <= 3'd0;
      kept_column  <= 6'd0;
    end else begin
      left_present <= follows_kept;
      kept_row     <= pending_row;
      kept_column  <= pending_column;
    end
  end

  // Table writes and view markers end the row for the left neighbour.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      kept_valid <= 1'b0;
    end else if (capture_write | capture_marker) begin
      kept_valid <= 1'b0;
    end else if (confirm) begin
      kept_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Pair interval, result credits and bus_ready
  // ==========================================================================

  // launch_age counts the cycles after the last launch and stops at
  // WINDOW_AGE, from which a pair beat offered in the next cycle is launched
  // at least PAIR_INTERVAL cycles after the previous one.
  logic [2:0] launch_age;
  logic [3:0] credits;
  logic       neighbour_due;
  logic       window_open;
  logic       ready_next;

  assign neighbour_due = pending_valid & ~capture_neighbour;
  assign window_open   = ~launch & (launch_age == WINDOW_AGE) & (credits != 4'd0);

  // bus_ready is registered, so it cannot see the beat taken in this cycle.
  // After a pair beat it drops at once, and while the neighbour beat is due
  // it is raised only in every other cycle, so that no second pair beat can
  // slip in behind a neighbour beat that has not been seen yet.
  always_comb begin
    if (capture_pair) begin
      ready_next = 1'b0;
    end else if (neighbour_due) begin
      ready_next = ~bus_ready;
    end else begin
      ready_next = window_open;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bus_ready  <= 1'b0;
      launch_age <= WINDOW_AGE;
    end else begin
      bus_ready <= ready_next;
      if (launch) begin
        launch_age <= 3'd0;
      end else if (launch_age != WINDOW_AGE) begin
        launch_age <= launch_age + 3'd1;
      end
    end
  end

  // One credit for each place in the result queue.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      credits <= RESULT_CREDITS;
    end else if (confirm & ~result_taken) begin
      credits <= credits - 4'd1;
    end else if (result_taken & ~confirm) begin
      credits <= credits + 4'd1;
    end
  end

  // ==========================================================================
  // Table writes
  // ==========================================================================

  logic        channel_half_write;
  logic [31:0] channel_half;
  logic        channel_half_clk;

  assign channel_half_write = capture_write & (write_table == TABLE_CHANNEL) & ~write_address[0];

  dfe_clock_gate u_channel_half_gate (
    .clk         (clk_core),
    .enable      (channel_half_write),
    .test_enable (scan_en),
    .gated_clk   (channel_half_clk)
  );

  always_ff @(posedge channel_half_clk) begin
    channel_half <= write_value;
  end

  assign channel_write_valid = capture_write & (write_table == TABLE_CHANNEL) & write_address[0];
  assign channel_write_entry = write_address[9:1];
  assign channel_write_data  = {channel_half, write_value};

  assign calibration_write_valid   = capture_write & (write_table == TABLE_CALIBRATION);
  assign calibration_write_address = write_address[10:0];
  assign calibration_write_data    = write_value;

  assign estimate_write_valid = capture_valid & (capture_kind == KIND_ESTIMATE);
  assign estimate_layer       = capture_data[19];
  assign estimate_tile        = capture_data[18:16];
  assign estimate_value       = capture_data[15:0];

  // ==========================================================================
  // Coefficient registers
  // ==========================================================================

  localparam int COEFFICIENTS = 12;

  function automatic logic [19:0] coefficient_reset(input int index);
    case (index)
      1, 4:    coefficient_reset = 20'd16384;
      8, 10:   coefficient_reset = 20'd4096;
      default: coefficient_reset = 20'd0;
    endcase
  endfunction

  logic [19:0] coefficient [COEFFICIENTS];

  for (genvar index = 0; index < COEFFICIENTS; index++) begin : g_coefficient
    localparam int WIDTH = (index == 9 || index == 11) ? 20 : 16;

    logic             select;
    logic [WIDTH-1:0] value;
    logic             value_clk;

    assign select = capture_write & (write_table == TABLE_COEFFICIENT) & (write_address == 12'(index));

    dfe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (select | ~rst_core_n),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        value <= WIDTH'(coefficient_reset(index));
      end else begin
        value <= write_value[WIDTH-1:0];
      end
    end

    assign coefficient[index] = 20'(value);
  end

  // The units that use the coefficients keep copies of their own beside their
  // multipliers. The copies load in the cycle after a coefficient write, and
  // throughout a reset and in the cycle after it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      coefficient_update <= 1'b1;
    end else begin
      coefficient_update <= capture_write & (write_table == TABLE_COEFFICIENT);
    end
  end

  assign crosstalk_left_top      = coefficient[0][15:0];
  assign crosstalk_centre_top    = coefficient[1][15:0];
  assign crosstalk_right_top     = coefficient[2][15:0];
  assign crosstalk_left_bottom   = coefficient[3][15:0];
  assign crosstalk_centre_bottom = coefficient[4][15:0];
  assign crosstalk_right_bottom  = coefficient[5][15:0];
  assign leakage_into_top        = coefficient[6][15:0];
  assign leakage_into_bottom     = coefficient[7][15:0];
  assign scale_x                 = coefficient[8][15:0];
  assign offset_x                = coefficient[9];
  assign scale_y                 = coefficient[10][15:0];
  assign offset_y                = coefficient[11];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The units behind this one reuse their operand registers and read the
  // pending and neighbour registers for up to five cycles, which holds only
  // while confirmed pairs are at least PAIR_INTERVAL (five or more) apart.
  initial begin
    assert (PAIR_INTERVAL >= 5 && PAIR_INTERVAL <= 7);
  end

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  // verilator lint_off SYNCASYNCNET
  for (genvar delay = 1; delay < PAIR_INTERVAL; delay++) begin : g_spacing
    property confirmed_pairs_spaced;
      @(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
        confirm |-> !$past(confirm, delay);
    endproperty

    assert property (confirmed_pairs_spaced);
  end

  property credit_in_range;
    @(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      credits <= RESULT_CREDITS;
  endproperty

  assert property (credit_in_range);
  // verilator lint_on SYNCASYNCNET

endmodule
