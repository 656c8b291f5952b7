// ============================================================================
// dfe_partition_tb.sv : partition testbench on its own bus
// ============================================================================

module dfe_partition_tb #(
  parameter int MULTIPLIERS = 6
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int PAIRS           = 160;
  localparam int CHANNELS        = 512;
  localparam int NODES           = 2048;
  localparam int COEFFICIENTS    = 12;
  localparam int TILES           = 8;
  localparam int RESULT_DEPTH    = 4096;
  localparam int PRODUCTS        = 40;
  localparam int PAIR_INTERVAL   = (PRODUCTS + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int LATENCY_BOUND   = 32;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int QUIET_CYCLES    = 60;
  localparam int ERROR_LIMIT     = 20;
  localparam int MAX_CYCLES      = 200000;

  localparam logic [2:0] KIND_PAIR         = 3'd0;
  localparam logic [2:0] KIND_NEIGHBOUR    = 3'd1;
  localparam logic [2:0] KIND_NO_NEIGHBOUR = 3'd2;
  localparam logic [2:0] KIND_WRITE        = 3'd3;
  localparam logic [2:0] KIND_MARKER       = 3'd4;
  localparam logic [2:0] KIND_ESTIMATE     = 3'd5;
  localparam logic [2:0] KIND_RESERVED     = 3'd6;

  localparam logic [3:0] TABLE_CHANNEL     = 4'd0;
  localparam logic [3:0] TABLE_CALIBRATION = 4'd1;
  localparam logic [3:0] TABLE_COEFFICIENT = 4'd2;

  // Neighbour beat timing
  localparam int DELAY_NEXT   = 0;
  localparam int DELAY_SWEEP  = 1;
  localparam int DELAY_RANDOM = 2;

  // Result streams kept for comparison
  localparam int DEFAULTS   = 0;
  localparam int CONFIGURED = 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk_core;
  logic        rst_core_n;
  logic        bus_valid;
  logic        bus_ready;
  logic [2:0]  bus_kind;
  logic [51:0] bus_data;
  logic        result_valid;
  logic        result_ready;
  logic [66:0] result_data;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  dfe_partition dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .bus_valid    (bus_valid),
    .bus_ready    (bus_ready),
    .bus_kind     (bus_kind),
    .bus_data     (bus_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings and state
  // ==========================================================================

  string test_name;
  int    seed;
  real   core_period_ns;

  logic [31:0] driver_random;
  logic [31:0] ready_random;

  int  errors;
  bit  finished;
  bit  monitor_on;
  int  edge_count;
  int  passes_compared;

  // Configuration written over the bus
  logic [63:0] channel_entry     [CHANNELS];
  logic [31:0] calibration_node  [NODES];
  logic [19:0] coefficient_value [COEFFICIENTS];
  logic [15:0] estimate_value    [2][TILES];

  // Pairs of every pass, in bus order
  logic [51:0] pair_word      [PAIRS];
  logic [2:0]  neighbour_kind [PAIRS];
  logic [51:0] neighbour_word [PAIRS];
  int          pair_edge      [PAIRS];
  int          last_pair_edge;

  // Reference streams
  logic [66:0] reference     [2][PAIRS];
  bit          reference_set [2];

  // Results as they leave the partition
  logic [66:0] result_log        [RESULT_DEPTH];
  int          result_offer_edge [RESULT_DEPTH];
  int          result_total;
  bit          expect_no_results;

  // Result port state
  bit          offer_pending;
  int          offer_edge;
  bit          hold_pending;
  int          hold_edge;
  logic [66:0] held_data;
  bit          previous_valid;

  // Timing of the current pass
  int  offer_percent;
  int  gap_max;
  int  delay_mode;
  int  delay_max;
  int  reserved_percent;
  int  wait_reserved_percent;
  int  ready_percent;
  int  stall_percent;
  int  stall_max;
  int  stall_left;
  bit  timing_checked;
  int  reset_offset;
  bit  reset_late;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("%0d passes compared, %0d results, %0d core cycles", passes_compared, result_total, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $fatal(1, "BENCH FAIL: test %s: %0d errors", test_name, errors);
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: test %s: %s (core cycle %0d)", test_name, message, edge_count);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift32, kept apart for the bus and for result_ready so that both
  // simulators draw the same stimulus
  function automatic logic [31:0] step(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int draw(int range);
    driver_random = step(driver_random);
    return int'(driver_random % 32'(range));
  endfunction

  function automatic bit chance(int percent);
    return draw(100) < percent;
  endfunction

  function automatic logic [51:0] junk();
    logic [31:0] high;
    driver_random = step(driver_random);
    high = driver_random;
    driver_random = step(driver_random);
    return {high[19:0], driver_random};
  endfunction

  // ==========================================================================
  // Configuration and pairs
  // ==========================================================================

  function automatic logic [19:0] sample();
    case (draw(24))
      0:       return 20'd0;
      1:       return 20'hFFFFF;
      2:       return 20'(draw(4096));
      default: return 20'(16384 + draw(1048576 - 16384));
    endcase
  endfunction

  function automatic void make_tables();
    for (int e = 0; e < CHANNELS; e++) begin
      channel_entry[e][63:48] = 16'(draw(3000));
      channel_entry[e][47:32] = 16'(14000 + draw(5000));
      channel_entry[e][31:16] = 16'(draw(3000));
      channel_entry[e][15:0]  = 16'(14000 + draw(5000));
    end
    for (int n = 0; n < NODES; n++) begin
      driver_random = step(driver_random);
      calibration_node[n] = driver_random;
    end
  endfunction

  // Taps near unity, leakage of a few percent and scales that spread the
  // attenuations over both axes, with offsets that reach both clamps
  function automatic void make_coefficients();
    coefficient_value[0]  = 20'(16'(draw(4001) - 2000));
    coefficient_value[1]  = 20'(16'(13000 + draw(4000)));
    coefficient_value[2]  = 20'(16'(draw(4001) - 2000));
    coefficient_value[3]  = 20'(16'(draw(4001) - 2000));
    coefficient_value[4]  = 20'(16'(13000 + draw(4000)));
    coefficient_value[5]  = 20'(16'(draw(4001) - 2000));
    coefficient_value[6]  = 20'(draw(3000));
    coefficient_value[7]  = 20'(draw(3000));
    coefficient_value[8]  = 20'(36000 + draw(12000));
    coefficient_value[9]  = 20'(draw(12289) - 8192);
    coefficient_value[10] = 20'(18000 + draw(6000));
    coefficient_value[11] = 20'(draw(12289) - 8192);
    for (int layer = 0; layer < 2; layer++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        estimate_value[layer][tile] = 16'(draw(1500));
      end
    end
  endfunction

  function automatic logic [51:0] pair_of(logic [1:0] module_index, int row, int column);
    logic [19:0] top;
    logic [19:0] bottom;
    top = sample();
    bottom = sample();
    return {top, bottom, 1'b0, module_index, 3'(row), 6'(column)};
  endfunction

  // Row-major runs of one module with jumps, as the dealer sends them. The
  // neighbour is present when the next pair is the next column of the same
  // row, unless a packet word stood in its place.
  function automatic void make_pairs();
    logic [1:0] module_index;
    int         row;
    int         column;

    module_index = 2'(draw(4));
    row = draw(8);
    column = draw(64);
    for (int k = 0; k < PAIRS; k++) begin
      if (k > 0) begin
        if (chance(8)) begin
          row = draw(8);
          column = draw(64);
        end
        else if (column == 63) begin
          row = (row + 1) % 8;
          column = 0;
        end
        else begin
          column++;
        end
      end
      pair_word[k] = pair_of(module_index, row, column);
    end
    for (int k = 0; k < PAIRS; k++) begin
      neighbour_kind[k] = KIND_NO_NEIGHBOUR;
      neighbour_word[k] = '0;
      if (k + 1 < PAIRS && pair_word[k][5:0] != 6'd63 && pair_word[k + 1][8:6] == pair_word[k][8:6]
          && pair_word[k + 1][5:0] == pair_word[k][5:0] + 6'd1 && !chance(6)) begin
        neighbour_kind[k] = KIND_NEIGHBOUR;
        neighbour_word[k] = pair_word[k + 1];
      end
    end
  endfunction

  // ==========================================================================
  // Clock, monitor and result_ready
  // ==========================================================================

  task automatic drive_clock();
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  endtask

  function automatic void take_result();
    if (expect_no_results) begin
      fail($sformatf("result 0x%017h left the partition with no pair of this pass in flight", result_data));
    end
    if (result_total < RESULT_DEPTH) begin
      result_log[result_total] = result_data;
      result_offer_edge[result_total] = offer_edge;
    end
    result_total++;
  endfunction

  always @(posedge clk_core) begin
    edge_count++;

    // Handshakes low in reset
    if (rst_core_n !== 1'b1) begin
      assert (bus_ready === 1'b0)
        else fail($sformatf("bus_ready is %b with rst_core_n low", bus_ready));
      assert (result_valid === 1'b0)
        else fail($sformatf("result_valid is %b with rst_core_n low", result_valid));
      offer_pending = 0;
      hold_pending = 0;
      previous_valid = 0;
    end
    else if (monitor_on) begin
      assert (!$isunknown(bus_ready))
        else fail("bus_ready is unknown");
      assert (!$isunknown(result_valid))
        else fail("result_valid is unknown");

      // At most every other cycle, and an untaken result again two cycles later
      if (result_valid === 1'b1 && previous_valid) begin
        fail("result_valid is high in two cycles in a row");
      end
      if (hold_pending && edge_count == hold_edge + 2) begin
        assert (result_valid === 1'b1 && result_data === held_data)
          else fail($sformatf("result 0x%017h not taken was not offered again two cycles later (result_valid %b, result_data 0x%017h)",
                              held_data, result_valid, result_data));
      end

      if (result_valid === 1'b1) begin
        assert (!$isunknown(result_data))
          else fail("result_data is unknown while result_valid is high");
        if (!offer_pending) begin
          offer_pending = 1;
          offer_edge = edge_count;
        end
        if (result_ready === 1'b1) begin
          take_result();
          offer_pending = 0;
          hold_pending = 0;
        end
        else begin
          hold_pending = 1;
          hold_edge = edge_count;
          held_data = result_data;
        end
      end
      previous_valid = result_valid === 1'b1;
    end

    if (edge_count > MAX_CYCLES) begin
      fail($sformatf("run exceeds %0d core cycles", MAX_CYCLES));
      finish_run();
    end
  end

  // result_ready changes a quarter period after an edge, in random cycles
  // and in stalls of random length
  always @(posedge clk_core) begin
    #(core_period_ns / 4.0);
    ready_random = step(ready_random);
    if (stall_left > 0) begin
      result_ready = 1'b0;
      stall_left--;
    end
    else if (int'(ready_random % 100) < stall_percent) begin
      result_ready = 1'b0;
      stall_left = int'((ready_random >> 8) % 32'(stall_max + 1));
    end
    else begin
      result_ready = int'((ready_random >> 16) % 100) < ready_percent;
    end
  end

  // ==========================================================================
  // Bus driver
  // ==========================================================================

  // The driver works a quarter period after each edge. A beat is taken at an
  // edge where bus_valid and bus_ready are both high, and bus_valid low
  // carries random kind and data, which the partition must ignore.
  task automatic bus_cycle(bit valid, logic [2:0] kind, logic [51:0] data, output bit taken);
    bus_valid = valid;
    if (valid) begin
      bus_kind = kind;
      bus_data = data;
    end
    else begin
      bus_kind = 3'(draw(8));
      bus_data = junk();
    end
    @(posedge clk_core);
    taken = valid && bus_ready === 1'b1 && rst_core_n === 1'b1;
    #(core_period_ns / 4.0);
  endtask

  task automatic idle(int cycles);
    bit taken;
    repeat (cycles) bus_cycle(1'b0, 3'd0, '0, taken);
  endtask

  // A beat waits delay cycles, then is offered until it is taken: held on
  // the bus, or in a random share of cycles and withdrawn in between.
  task automatic offer_beat(logic [2:0] kind, logic [51:0] data, int delay, output int taken_edge);
    bit taken;
    bit offer;
    int waited;
    idle(delay);
    waited = 0;
    do begin
      offer = offer_percent >= 100 || chance(offer_percent);
      bus_cycle(offer, kind, data, taken);
      waited++;
      if (waited > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: a beat of kind %0d was offered for %0d cycles and not taken", kind, WATCHDOG_CYCLES));
        finish_run();
      end
    end while (!taken);
    bus_valid = 1'b0;
    taken_edge = edge_count;
  endtask

  task automatic write_beat(logic [3:0] table_code, int address, logic [31:0] value);
    int taken_at;
    offer_beat(KIND_WRITE, {table_code, 4'd0, 12'(address), value}, 0, taken_at);
  endtask

  task automatic write_tables();
    for (int e = 0; e < CHANNELS; e++) begin
      write_beat(TABLE_CHANNEL, 2 * e, channel_entry[e][63:32]);
      write_beat(TABLE_CHANNEL, 2 * e + 1, channel_entry[e][31:0]);
    end
    for (int n = 0; n < NODES; n++) begin
      write_beat(TABLE_CALIBRATION, n, calibration_node[n]);
    end
  endtask

  task automatic write_coefficients();
    int taken_at;
    for (int index = 0; index < COEFFICIENTS; index++) begin
      write_beat(TABLE_COEFFICIENT, index, 32'(coefficient_value[index]));
    end
    for (int layer = 0; layer < 2; layer++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        offer_beat(KIND_ESTIMATE, {32'd0, 1'(layer), 3'(tile), estimate_value[layer][tile]}, 0, taken_at);
      end
    end
  endtask

  task automatic marker();
    int taken_at;
    offer_beat(KIND_MARKER, junk(), 0, taken_at);
  endtask

  // Beats offered in reset must be ignored, so random ones are offered then.
  task automatic core_reset(int cycles);
    bit          taken;
    bit          valid;
    logic [2:0]  kind;
    logic [51:0] data;
    rst_core_n = 1'b0;
    expect_no_results = 1;
    for (int c = 0; c < cycles; c++) begin
      valid = chance(50);
      kind = 3'(draw(8));
      data = junk();
      bus_cycle(valid, kind, data, taken);
    end
    rst_core_n = 1'b1;
    last_pair_edge = -1;
    $display("core reset of %0d cycles ended at core cycle %0d", cycles, edge_count);
  endtask

  // ==========================================================================
  // Passes
  // ==========================================================================

  task automatic set_timing(int offer, int gap, int mode, int delay, int reserved, int ready, int stall, int stall_length,
                            bit checked);
    offer_percent = offer;
    gap_max = gap;
    delay_mode = mode;
    delay_max = delay;
    reserved_percent = reserved;
    wait_reserved_percent = 0;
    ready_percent = ready;
    stall_percent = stall;
    stall_max = stall_length;
    stall_left = 0;
    timing_checked = checked;
  endtask

  // Cycles from the pair beat's transfer to the first offer of its neighbour
  // beat: every delay from 0 to 12 in turn and then a long one
  function automatic int neighbour_delay(int k);
    case (delay_mode)
      DELAY_SWEEP:  return (k % 14 < 13) ? k % 14 : 20 + draw(30);
      DELAY_RANDOM: return draw(delay_max + 1);
      default:      return 0;
    endcase
  endfunction

  // A pass cut short by a reset is compared as far as its results came.
  function automatic void compare_pass(string label, int stream, int first, int count);
    logic [66:0] word;
    logic [2:0]  tile;
    int          mismatches;
    int          worst;
    mismatches = 0;
    worst = 0;
    if (!reference_set[stream] && count < PAIRS) begin
      fail($sformatf("%s: a reference pass must not be cut short", label));
      return;
    end
    for (int k = 0; k < count; k++) begin
      word = result_log[first + k];

      // Tile of the pair in bus order
      tile = {pair_word[k][8:7], pair_word[k][5]};
      assert (word[66:64] == tile)
        else fail($sformatf("%s: result %0d has tile %0d, its pair (row %0d, column %0d) lies in tile %0d",
                            label, k, word[66:64], pair_word[k][8:6], pair_word[k][5:0], tile));

      if (timing_checked) begin
        if (result_offer_edge[first + k] - pair_edge[k] > worst) begin
          worst = result_offer_edge[first + k] - pair_edge[k];
        end
        assert (result_offer_edge[first + k] - pair_edge[k] <= LATENCY_BOUND)
          else fail($sformatf("%s: result %0d was offered %0d cycles after its pair beat, bound %0d",
                              label, k, result_offer_edge[first + k] - pair_edge[k], LATENCY_BOUND));
      end

      if (reference_set[stream] && word !== reference[stream][k]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: result %0d (row %0d, column %0d, neighbour kind %0d) is 0x%017h, the reference pass gave 0x%017h",
                         label, k, pair_word[k][8:6], pair_word[k][5:0], neighbour_kind[k], word, reference[stream][k]));
        end
      end
      if (!reference_set[stream]) begin
        reference[stream][k] = word;
      end
    end
    if (mismatches > 4) begin
      fail($sformatf("%s: %0d results differ from the reference pass", label, mismatches));
    end
    if (timing_checked) begin
      $display("%s: results offered at most %0d cycles after their pair beats", label, worst);
    end
    if (reference_set[stream]) begin
      passes_compared++;
      $display("%s: %0d results compared with the reference pass, %0d differ", label, count, mismatches);
    end
    else begin
      reference_set[stream] = 1;
      $display("%s: %0d results kept as the reference", label, PAIRS);
    end
  endfunction

  // One pass of every pair. With reset_pair set, the core reset falls
  // reset_offset cycles after that pair's beat, with its neighbour beat held
  // back, or after its neighbour beat with reset_late set, and the pass ends
  // there.
  task automatic run_pass(string label, int stream, bit with_marker, int reset_pair, int reset_cycles);
    int          first;
    int          taken_at;
    int          waited;
    int          delay;
    logic [2:0]  kind;
    logic [51:0] data;

    if (with_marker) begin
      marker();
    end
    first = result_total;
    for (int k = 0; k < PAIRS; k++) begin
      // Reserved beats between pairs are taken and ignored
      if (reserved_percent > 0 && chance(reserved_percent)) begin
        kind = KIND_RESERVED + 3'(draw(2));
        data = junk();
        offer_beat(kind, data, draw(3), taken_at);
      end

      offer_beat(KIND_PAIR, pair_word[k], gap_max > 0 ? draw(gap_max + 1) : 0, taken_at);
      pair_edge[k] = taken_at;
      expect_no_results = 0;
      if (last_pair_edge >= 0) begin
        assert (taken_at - last_pair_edge >= PAIR_INTERVAL)
          else fail($sformatf("%s: pair beat %0d taken %0d cycles after the one before", label, k, taken_at - last_pair_edge));
        if (timing_checked && k > 0) begin
          assert (taken_at - last_pair_edge == PAIR_INTERVAL)
            else fail($sformatf("%s: pair beat %0d, offered at once, was taken %0d cycles after the one before",
                                label, k, taken_at - last_pair_edge));
        end
      end
      last_pair_edge = taken_at;

      if (k == reset_pair && !reset_late) begin
        idle(reset_offset);
        $display("%s: core reset %0d cycles after pair beat %0d, its neighbour beat held back, %0d results out",
                 label, reset_offset, k, result_total - first);
        compare_pass(label, stream, first, result_total - first);
        core_reset(reset_cycles);
        return;
      end

      // The absent neighbour's data is ignored, so it is new in every pass
      data = neighbour_kind[k] == KIND_NEIGHBOUR ? neighbour_word[k] : junk();
      delay = neighbour_delay(k);

      // Reserved beats while the neighbour beat is due are ignored as well
      if (wait_reserved_percent > 0 && chance(wait_reserved_percent)) begin
        kind = KIND_RESERVED + 3'(draw(2));
        offer_beat(kind, junk(), draw(3), taken_at);
      end
      offer_beat(neighbour_kind[k], data, delay, taken_at);

      if (k == reset_pair) begin
        idle(reset_offset);
        $display("%s: core reset %0d cycles after the neighbour beat of pair %0d, %0d results out",
                 label, reset_offset, k, result_total - first);
        compare_pass(label, stream, first, result_total - first);
        core_reset(reset_cycles);
        return;
      end
    end

    waited = 0;
    while (result_total < first + PAIRS) begin
      idle(1);
      waited++;
      if (waited > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %s has %0d of %0d results after %0d cycles", label, result_total - first, PAIRS, waited));
        finish_run();
      end
    end
    expect_no_results = 1;
    idle(QUIET_CYCLES);
    compare_pass(label, stream, first, PAIRS);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // The same pairs with the neighbour beat in the next cycle and after
  // every delay, with back-pressure on both ports
  task automatic test_neighbour();
    write_tables();
    write_coefficients();

    set_timing(100, 0, DELAY_NEXT, 0, 0, 100, 0, 0, 1);
    run_pass("reference", CONFIGURED, 1, -1, 0);

    set_timing(100, 0, DELAY_SWEEP, 0, 0, 100, 0, 0, 0);
    run_pass("every delay", CONFIGURED, 1, -1, 0);

    set_timing(100, 4, DELAY_RANDOM, 9, 20, 60, 0, 0, 0);
    run_pass("random delays", CONFIGURED, 1, -1, 0);

    set_timing(35, 3, DELAY_RANDOM, 12, 10, 70, 3, 12, 0);
    run_pass("withdrawn beats", CONFIGURED, 1, -1, 0);

    set_timing(100, 0, DELAY_SWEEP, 0, 0, 30, 4, 60, 0);
    run_pass("result stalls", CONFIGURED, 1, -1, 0);

    set_timing(100, 0, DELAY_NEXT, 0, 0, 25, 2, 40, 0);
    run_pass("next cycle, stalls", CONFIGURED, 1, -1, 0);

    // A reserved beat between a pair beat and its neighbour beat must not
    // stand in for the neighbour beat
    set_timing(100, 0, DELAY_RANDOM, 6, 0, 100, 0, 0, 0);
    wait_reserved_percent = 60;
    run_pass("reserved beats before the neighbour", CONFIGURED, 1, -1, 0);
  endtask

  // A core reset returns the coefficients and estimates to their reset
  // values, keeps both tables and clears the kept left neighbour, so the
  // pass after it repeats the one before the coefficients were written.
  task automatic test_resets();
    int same_results;
    int reset_pair;

    write_tables();

    set_timing(100, 0, DELAY_NEXT, 0, 0, 100, 0, 0, 1);
    run_pass("reset values", DEFAULTS, 1, -1, 0);

    write_coefficients();
    run_pass("written values", CONFIGURED, 1, -1, 0);
    same_results = 0;
    for (int k = 0; k < PAIRS; k++) begin
      if (reference[CONFIGURED][k] === reference[DEFAULTS][k]) begin
        same_results++;
      end
    end
    assert (same_results < PAIRS / 4)
      else fail($sformatf("%0d of %0d results are the same with reset and written coefficients", same_results, PAIRS));

    // Reset while idle, a pair beat offered in the first cycle after it
    idle(20);
    core_reset(8);
    set_timing(100, 0, DELAY_SWEEP, 0, 0, 100, 0, 0, 0);
    run_pass("after an idle reset", DEFAULTS, 0, -1, 0);

    // Reset between a pair beat and its delayed neighbour beat
    write_coefficients();
    set_timing(100, 2, DELAY_RANDOM, 8, 0, 60, 2, 20, 0);
    reset_pair = 40 + draw(80);
    reset_offset = 2 + draw(4);
    reset_late = 0;
    run_pass("reset between beats", CONFIGURED, 1, reset_pair, 8 + draw(8));
    set_timing(100, 0, DELAY_RANDOM, 8, 0, 80, 0, 0, 0);
    run_pass("after a reset between beats", DEFAULTS, 0, -1, 0);

    // Resets of the shortest length at every phase of the pair interval,
    // before and after the neighbour beat, each pass beginning in the first
    // cycle after the reset before it
    set_timing(100, 0, DELAY_RANDOM, 5, 0, 80, 0, 0, 0);
    for (int phase = 0; phase < 2 * PAIR_INTERVAL; phase++) begin
      reset_offset = phase % PAIR_INTERVAL;
      reset_late = phase >= PAIR_INTERVAL;
      reset_pair = 8 + draw(24);
      run_pass($sformatf("reset at phase %0d", phase), DEFAULTS, 0, reset_pair, 8);
    end
    run_pass("after resets at every phase", DEFAULTS, 0, -1, 0);

    // Reset while results are held back at the port, then a coefficient
    // write in the first cycle after it
    write_coefficients();
    set_timing(100, 0, DELAY_SWEEP, 0, 0, 0, 0, 0, 0);
    reset_offset = 3;
    reset_late = 0;
    run_pass("reset with results held", CONFIGURED, 1, 7, 8 + draw(8));
    write_coefficients();
    set_timing(40, 1, DELAY_RANDOM, 6, 15, 50, 3, 30, 0);
    run_pass("after a reset with results held", CONFIGURED, 1, -1, 0);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    rst_core_n = 1'b1;
    bus_valid = 1'b0;
    bus_kind = '0;
    bus_data = '0;
    result_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    errors = 0;
    finished = 0;
    monitor_on = 0;
    edge_count = 0;
    passes_compared = 0;
    last_pair_edge = -1;
    reference_set[DEFAULTS] = 0;
    reference_set[CONFIGURED] = 0;
    result_total = 0;
    expect_no_results = 1;
    offer_pending = 0;
    offer_edge = 0;
    hold_pending = 0;
    hold_edge = 0;
    held_data = '0;
    previous_valid = 0;
    stall_left = 0;
    reset_offset = 0;
    reset_late = 0;
    set_timing(100, 0, DELAY_NEXT, 0, 0, 100, 0, 0, 0);

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.474;
    end
    driver_random = 32'(seed) * 32'h9E37_79B9 ^ 32'h243F_6A88;
    ready_random = 32'(seed) * 32'h85EB_CA6B ^ 32'h6A09_E667;
    if (driver_random == 0) begin
      driver_random = 32'h1;
    end
    if (ready_random == 0) begin
      ready_random = 32'h1;
    end
    $display("test %s, seed %0d, clk_core %0.3f ns, %0d pairs a pass, %0d multipliers, pair interval %0d",
             test_name, seed, core_period_ns, PAIRS, MULTIPLIERS, PAIR_INTERVAL);

    make_tables();
    make_coefficients();
    make_pairs();

    fork
      drive_clock();
    join_none

    // Power-up reset, released a quarter period after an edge
    #1.0;
    rst_core_n = 1'b0;
    repeat (16) @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    monitor_on = 1;

    case (test_name)
      "neighbour": test_neighbour();
      "resets":    test_resets();
      default:     fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
