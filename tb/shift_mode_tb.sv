// ============================================================================
// shift_mode_tb.sv : scan shift of the RTL top, then a checked view
// ============================================================================

module shift_mode_tb #(
  parameter int MULTIPLIERS = 6
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS  = 8.474;
  localparam real LINK_PERIOD_NS  = 10.416;
  localparam real LINK_PHASE_NS   = 1.414;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  RESET_CYCLES    = 16;
  localparam int  SHIFT_CYCLES    = 400;
  localparam int  FUNCTION_CYCLES = 8;
  localparam int  SETTLE_CYCLES   = 1000;
  localparam int  QUIET_CYCLES    = 600;
  localparam int  WATCHDOG_CYCLES = 200000;
  localparam int  STIMULUS_DEPTH  = 65536;
  localparam int  EXPECTED_DEPTH  = 65536;
  localparam int  SHOWN_ERRORS    = 8;

  // Entry codes of the case files, as the top-level testbench reads them
  localparam logic [3:0] OP_SEND       = 4'd0;
  localparam logic [3:0] OP_WAIT_COUNT = 4'd3;
  localparam logic [3:0] OP_READY_MODE = 4'd4;
  localparam logic [3:0] OP_WAIT_DRAIN = 4'd5;
  localparam logic [3:0] OP_MARK       = 4'd6;
  localparam logic [3:0] OP_END        = 4'd15;
  localparam logic [3:0] EXP_RESULT    = 4'd0;
  localparam logic [3:0] EXP_SEGMENT   = 4'd1;
  localparam logic [3:0] EXP_END       = 4'd15;

  logic        clk_core;
  logic        clk_link;
  logic        rst_core_n;
  logic        rst_link_n;
  logic        in_valid;
  logic        in_ready;
  logic [51:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  dfe_top dut (
    .clk_link   (clk_link),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A new period takes effect after the next edge of each clock.
  real core_period_ns = CORE_PERIOD_NS;
  real link_period_ns = LINK_PERIOD_NS;

  initial begin
    clk_core = 1'b0;
    forever #(core_period_ns / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    #(LINK_PHASE_NS);
    forever #(link_period_ns / 2) clk_link = ~clk_link;
  end

  // ==========================================================================
  // Case
  // ==========================================================================

  logic [63:0] stimulus [STIMULUS_DEPTH];
  logic [63:0] expected [EXPECTED_DEPTH];
  logic [31:0] result_word [EXPECTED_DEPTH];
  int          result_count;
  int          configuration_end;
  string       case_name;
  string       case_folder;
  int          errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("SHIFT FAIL: %s (at %0.3f ns)", message, $realtime);
    end
  endfunction

  // The case must hold one segment and no reset, and its configuration part
  // is every word before the first view marker.
  function automatic void load_case();
    bit ended;

    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = {OP_END, 60'd0};
    end
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      expected[index] = {OP_END, 60'd0};
    end
    $readmemh({case_folder, "/", case_name, ".stim.hex"}, stimulus);
    $readmemh({case_folder, "/", case_name, ".exp.hex"}, expected);

    if (expected[0][63:60] != EXP_SEGMENT) begin
      fail($sformatf("%s.exp.hex does not start with a segment", case_name));
    end
    result_count = 0;
    ended = 0;
    for (int index = 1; index < EXPECTED_DEPTH && !ended; index++) begin
      case (expected[index][63:60])
        EXP_RESULT: begin
          result_word[result_count] = expected[index][31:0];
          result_count++;
        end
        EXP_END:  ended = 1;
        default:  fail($sformatf("%s.exp.hex entry %0d is not a result of its one segment", case_name, index));
      endcase
    end
    if (!ended || result_count == 0 || result_count != int'(expected[0][31:0])) begin
      fail($sformatf("%s.exp.hex holds %0d results for a segment of %0d", case_name, result_count, expected[0][31:0]));
    end

    configuration_end = -1;
    ended = 0;
    for (int index = 0; index < STIMULUS_DEPTH && !ended; index++) begin
      case (stimulus[index][63:60])
        OP_SEND: begin
          if (configuration_end < 0 && stimulus[index][11] && stimulus[index][10:8] == 3'd0) begin
            configuration_end = index;
          end
        end
        OP_WAIT_COUNT, OP_READY_MODE, OP_WAIT_DRAIN, OP_MARK: begin
        end
        OP_END:  ended = 1;
        default: fail($sformatf("%s.stim.hex entry %0d holds operation %0h, which this testbench does not run",
                                case_name, index, stimulus[index][63:60]));
      endcase
    end
    if (configuration_end <= 0) begin
      fail($sformatf("%s.stim.hex has no configuration ahead of a view marker", case_name));
    end
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Words are compared in order once the second power-up reset has ended.
  // Before it no result may leave, and in shift mode the port is not read.
  bit          checking;
  bit          configuring;
  int          received;
  int          ready_percent;
  int          ready_hold;
  logic [31:0] ready_random;

  always @(posedge clk_core) begin
    if (configuring && out_valid === 1'b1 && out_ready === 1'b1) begin
      fail($sformatf("word 0x%08h left while only tables were loaded", out_data));
    end
    if (checking) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown after the reset");
      end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if (received >= result_count) begin
          fail($sformatf("word %0d: 0x%08h arrived after all %0d results", received, out_data, result_count));
        end else if (out_data !== result_word[received]) begin
          fail($sformatf("word %0d: expected 0x%08h, got 0x%08h", received, result_word[received], out_data));
        end
        received++;
      end
    end
  end

  // out_ready follows the case's ready mode from the second reset on, and
  // is high before it.
  always @(posedge clk_core) begin
    ready_random = ready_random ^ (ready_random << 13);
    ready_random = ready_random ^ (ready_random >> 17);
    ready_random = ready_random ^ (ready_random << 5);
    #(core_period_ns / 4);
    if (!checking) begin
      out_ready = 1'b1;
    end else if (ready_hold > 0) begin
      out_ready = 1'b0;
      ready_hold--;
    end else begin
      out_ready = (ready_random % 100) < ready_percent;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic next_core_slot();
    @(posedge clk_core);
    #(core_period_ns / 4);
  endtask

  task automatic next_link_slot();
    @(posedge clk_link);
    #(link_period_ns / 4);
  endtask

  // Back-to-back words keep in_valid high, and an idle port carries zero.
  task automatic send(logic [63:0] entry, logic [63:0] next_entry);
    if (entry[59:52] > 0) begin
      in_valid = 1'b0;
      repeat (int'(entry[59:52])) next_link_slot();
    end
    in_valid = 1'b1;
    in_data  = entry[51:0];
    do begin
      @(posedge clk_link);
    end while (in_ready !== 1'b1);
    #(link_period_ns / 4);
    if (next_entry[63:60] != OP_SEND || next_entry[59:52] != 0) begin
      in_valid = 1'b0;
      in_data  = '0;
    end
  endtask

  // Operations from first up to last, without the entry at last
  task automatic run_operations(int first, int last);
    logic [63:0] entry;
    logic [63:0] next_entry;

    next_link_slot();
    for (int index = first; index < last; index++) begin
      entry      = stimulus[index];
      next_entry = (index + 1 < last) ? stimulus[index + 1] : {OP_END, 60'd0};
      case (entry[63:60])
        OP_SEND: begin
          send(entry, next_entry);
        end
        OP_WAIT_COUNT: begin
          while (received < int'(entry[31:0])) @(posedge clk_core);
          next_link_slot();
        end
        OP_READY_MODE: begin
          ready_percent = int'(entry[7:0]);
          ready_hold    = int'(entry[15:8]);
        end
        OP_WAIT_DRAIN: begin
          while (received < result_count) @(posedge clk_core);
          repeat (int'(entry[31:0])) @(posedge clk_core);
          next_link_slot();
        end
        OP_MARK: begin
        end
        default: begin
          return;
        end
      endcase
    end
  endtask

  // Both pins low together for RESET_CYCLES of each clock, as at power-up
  task automatic power_up_reset();
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    fork
      repeat (RESET_CYCLES) @(posedge clk_core);
      repeat (RESET_CYCLES) @(posedge clk_link);
    join
    next_core_slot();
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int shift_core_edges;
  int shift_link_edges;

  always @(posedge clk_core) if (scan_en === 1'b1) shift_core_edges++;
  always @(posedge clk_link) if (scan_en === 1'b1) shift_link_edges++;

  initial begin
    rst_core_n    = 1'b1;
    rst_link_n    = 1'b1;
    in_valid      = 1'b0;
    in_data       = '0;
    out_ready     = 1'b1;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    errors        = 0;
    checking      = 0;
    configuring   = 0;
    received      = 0;
    ready_percent = 100;
    ready_hold    = 0;
    ready_random  = 32'h6A09_E667;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (dut.MULTIPLIERS != MULTIPLIERS) begin
      fail($sformatf("design at %0d multipliers, testbench at %0d", dut.MULTIPLIERS, MULTIPLIERS));
    end
    load_case();
    if (errors > 0) begin
      $display("SHIFT FAIL: case %s cannot be run", case_name);
      $finish;
    end
    $display("case %s: %0d configuration entries, %0d results, %0d multipliers",
             case_name, configuration_end, result_count, MULTIPLIERS);

    // Tables loaded, then the ports idle
    #1.0;
    power_up_reset();
    configuring = 1;
    run_operations(0, configuration_end);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    configuring = 0;
    $display("configuration of %0d entries loaded at %0.3f ns", configuration_end, $realtime);

    // Shift mode, entered and left between clock edges. in_valid stays low,
    // and the scan inputs and in_data are random.
    next_core_slot();
    $display("shift mode entered at %0.3f ns", $realtime);
    scan_en        = 1'b1;
    scan_mode      = 1'b1;
    core_period_ns = SHIFT_PERIOD_NS;
    link_period_ns = SHIFT_PERIOD_NS;
    repeat (SHIFT_CYCLES) begin
      @(posedge clk_core);
      #(core_period_ns / 4);
      scan_in = 20'($urandom);
      in_data = {$urandom, $urandom};
    end
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
    in_data        = '0;
    core_period_ns = CORE_PERIOD_NS;
    link_period_ns = LINK_PERIOD_NS;
    $display("shift mode for %0d core and %0d link edges, left at %0.3f ns",
             shift_core_edges, shift_link_edges, $realtime);
    if (shift_core_edges != SHIFT_CYCLES) begin
      fail($sformatf("%0d core edges in shift mode, not %0d", shift_core_edges, SHIFT_CYCLES));
    end

    // Power-up reset, then the whole case with every word checked
    repeat (FUNCTION_CYCLES) @(posedge clk_core);
    #(core_period_ns / 4);
    power_up_reset();
    checking = 1;
    fork
      begin
        run_operations(0, STIMULUS_DEPTH);
        while (received < result_count) @(posedge clk_core);
        repeat (QUIET_CYCLES) @(posedge clk_core);
      end
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk_core);
        fail($sformatf("watchdog: %0d of %0d results after %0d core cycles", received, result_count, WATCHDOG_CYCLES));
      end
    join_any
    disable fork;

    $display("%0d of %0d results received after the shift", received, result_count);
    if (errors == 0) begin
      $display("SHIFT PASS: every word of case %s after %0d shift cycles at %0d multipliers",
               case_name, SHIFT_CYCLES, MULTIPLIERS);
    end else begin
      $display("SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
