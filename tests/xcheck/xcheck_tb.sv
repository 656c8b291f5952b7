// ============================================================================
// xcheck_tb.sv : control state known after reset, four states
// ============================================================================

module xcheck_tb #(
  parameter int MULTIPLIERS = 6
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 8.474;
  localparam real LINK_PERIOD_NS = 10.416;
  localparam real LINK_PHASE_NS  = 1.414;
  localparam int  RESET_CYCLES   = 16;
  localparam int  STIMULUS_DEPTH = 16384;
  localparam int  TRAFFIC_WORDS  = 6000;
  localparam int  DRAIN_CYCLES   = 1500;
  localparam int  WATCHDOG_CYCLES = 20000;
  localparam int  SHOWN_ERRORS   = 8;

  // The stream format follows the pair interval, as in dfe_top
  localparam int  PAIR_INTERVAL  = (40 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam bit  PACKED_STREAM  = (PAIR_INTERVAL < 7);
  localparam int  WEST_BITS      = PACKED_STREAM ? 27 : 17;
  localparam int  EAST_BITS      = PACKED_STREAM ? 57 : 31;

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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_link = 1'b0;
    #(LINK_PHASE_NS);
    forever #(LINK_PERIOD_NS / 2) clk_link = ~clk_link;
  end

  // ==========================================================================
  // Control state
  // ==========================================================================

  // Valid, ready, credit, pointer and state registers of the top's units and
  // the handshake outputs of both levels. Data registers are left out, since
  // they may hold X until first written.
  wire [14:0] link_control = {
    in_ready,
    dut.u_link_fifo.ready_register,
    dut.u_link_fifo.write_pointer,
    dut.u_link_fifo.write_gray,
    dut.u_reset_control.link_stop,
    dut.u_reset_control.link_cleared,
    dut.u_reset_control.link_epoch
  };

  wire [3:0] partition_control [4] = '{
    {dut.u_partition0.bus_ready, dut.u_partition0.result_valid, dut.u_partition0.result_ready, dut.u_partition0.bus_valid},
    {dut.u_partition1.bus_ready, dut.u_partition1.result_valid, dut.u_partition1.result_ready, dut.u_partition1.bus_valid},
    {dut.u_partition2.bus_ready, dut.u_partition2.result_valid, dut.u_partition2.result_ready, dut.u_partition2.bus_valid},
    {dut.u_partition3.bus_ready, dut.u_partition3.result_valid, dut.u_partition3.result_ready, dut.u_partition3.bus_valid}
  };

  wire [5:0] output_control = {
    out_valid,
    dut.u_output_stage.skid_valid,
    dut.u_stream_decoder.packet_valid,
    dut.u_stream_decoder.packet_open,
    dut.u_reset_control.core_stop,
    dut.u_reset_control.core_flush
  };

  wire [18:0] fifo_control = {
    dut.u_link_fifo.read_pointer,
    dut.u_link_fifo.read_gray,
    dut.u_link_fifo.head_present,
    dut.u_link_fifo.fourth_present,
    dut.u_reset_control.core_cleared,
    dut.u_reset_control.core_epoch,
    dut.u_stream_decoder.received
  };

  wire [3:0][7:0] dealer_control = {
    {dut.u_pair_dealer.mode, dut.u_pair_dealer.credit1, dut.u_pair_dealer.credit3,
     dut.u_pair_dealer.invalidate_pending, dut.u_pair_dealer.next_valid},
    {dut.u_pair_dealer.head_valid, dut.u_pair_dealer.tail_valid,
     dut.u_pair_dealer.cross_valid1, dut.u_pair_dealer.cross_valid3,
     dut.u_pair_dealer.west_sequence_valid, dut.u_pair_dealer.west_sequence_select},
    {dut.u_pair_dealer.write_index, dut.u_pair_dealer.east_sequence_code},
    {2'b00, dut.u_pair_dealer.event_count}
  };

  wire [11:0] dealer_pace = dut.u_pair_dealer.pace;

  wire dealer_fold = dut.u_pair_dealer.invalidate_written;

  // The west stream's registers differ between the two formats, and the
  // other format's registers are left undriven, so each format samples its own.
  wire [WEST_BITS-1:0] west_control;
  wire [EAST_BITS-1:0] east_control;

  if (!PACKED_STREAM) begin : g_beats
    assign west_control = {
      dut.u_west_collector.write_pointer,
      dut.u_west_collector.read_pointer,
      dut.u_west_collector.beat,
      dut.u_west_collector.credit,
      dut.u_west_collector.g_beats.staged
    };

    assign east_control = {
      dut.u_east_merger.capture_valid1,
      dut.u_east_merger.capture_valid3,
      dut.u_east_merger.cross_ready1,
      dut.u_east_merger.cross_ready3,
      dut.u_east_merger.head_valid,
      dut.u_east_merger.tail_valid,
      dut.u_east_merger.pending1,
      dut.u_east_merger.pending3,
      dut.u_east_merger.read_pointer,
      dut.u_east_merger.write_pointer,
      dut.u_east_merger.east_held,
      dut.u_east_merger.west_complete,
      dut.u_east_merger.stream_credit
    };
  end else begin : g_packed
    assign west_control = {
      dut.u_west_collector.write_pointer,
      dut.u_west_collector.read_pointer,
      dut.u_west_collector.credit,
      dut.u_west_collector.stream_valid,
      dut.u_west_collector.g_packed.left,
      dut.u_west_collector.g_packed.slot,
      dut.u_west_collector.g_packed.restart,
      dut.u_west_collector.g_packed.staged
    };

    assign east_control = {
      dut.u_east_merger.capture_valid1,
      dut.u_east_merger.capture_valid3,
      dut.u_east_merger.cross_ready1,
      dut.u_east_merger.cross_ready3,
      dut.u_east_merger.head_valid,
      dut.u_east_merger.tail_valid,
      dut.u_east_merger.pending1,
      dut.u_east_merger.pending3,
      dut.u_east_merger.read_pointer,
      dut.u_east_merger.write_pointer,
      dut.u_east_merger.g_packed.complete,
      dut.u_east_merger.g_packed.entry_slot,
      dut.u_east_merger.g_packed.write_entry,
      dut.u_east_merger.g_packed.read_entry,
      dut.u_east_merger.g_packed.write_beat,
      dut.u_east_merger.g_packed.left,
      dut.u_east_merger.g_packed.slot,
      dut.u_east_merger.east_held,
      dut.u_east_merger.stream_credit
    };
  end

  wire [9:0] estimator_control = {
    dut.u_scatter_estimator.mode,
    dut.u_scatter_estimator.add_valid,
    dut.u_scatter_estimator.invalidate_pending,
    dut.u_scatter_estimator.report_held,
    dut.u_scatter_estimator.stage1_valid,
    dut.u_scatter_estimator.stage2_valid,
    dut.u_scatter_estimator.sums_valid,
    dut.u_scatter_estimator.pass_active,
    dut.u_scatter_estimator.zero_output
  };

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Each domain is sampled at its falling edges from the first one after
  // both pins have risen.
  bit checking;
  int unknown_samples;
  int core_samples;
  int link_samples;

  task automatic report_unknown(string domain, string group, logic [63:0] value, int width);
    string bits;

    unknown_samples++;
    if (unknown_samples <= SHOWN_ERRORS) begin
      for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
        bits = {bits, $sformatf("%b", value[bit_index])};
      end
      $display("%0t %s %s unknown: %s", $realtime, domain, group, bits);
    end
  endtask

  always @(negedge clk_link) begin
    if (checking) begin
      link_samples++;
      if ($isunknown(link_control)) report_unknown("link", "link_fifo and reset_control", 64'(link_control), $bits(link_control));
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      core_samples++;
      for (int partition = 0; partition < 4; partition++) begin
        if ($isunknown(partition_control[partition])) begin
          report_unknown("core", $sformatf("u_partition%0d bus_ready, result_valid, result_ready, bus_valid", partition),
                         64'(partition_control[partition]), 4);
        end
      end
      if ($isunknown(output_control))    report_unknown("core", "output, decoder and reset", 64'(output_control), $bits(output_control));
      if ($isunknown(fifo_control))      report_unknown("core", "fifo read side", 64'(fifo_control), $bits(fifo_control));
      if ($isunknown(dealer_control))    report_unknown("core", "pair_dealer", 64'(dealer_control), $bits(dealer_control));
      if ($isunknown(dealer_pace))       report_unknown("core", "pair_dealer pace", 64'(dealer_pace), $bits(dealer_pace));
      if ($isunknown(dealer_fold))       report_unknown("core", "pair_dealer fold", 64'(dealer_fold), $bits(dealer_fold));
      if ($isunknown(west_control))      report_unknown("core", "west_collector", 64'(west_control), $bits(west_control));
      if ($isunknown(east_control))      report_unknown("core", "east_merger", 64'(east_control), $bits(east_control));
      if ($isunknown(estimator_control)) report_unknown("core", "scatter_estimator", 64'(estimator_control), $bits(estimator_control));
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // The words of the workload case in order, without its waits and gaps, so
  // that in_ready paces the stream. out_ready is high three cycles in four.
  logic [63:0] stimulus [STIMULUS_DEPTH];
  int          words_sent;
  int          results;
  int          core_cycles;

  always @(posedge clk_core) begin
    core_cycles++;
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      results++;
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      #(CORE_PERIOD_NS / 4);
      out_ready = ($urandom_range(3) != 0);
    end
  end

  task automatic send_words();
    for (int index = 0; index < STIMULUS_DEPTH && words_sent < TRAFFIC_WORDS; index++) begin
      if (stimulus[index][63:60] == 4'hF || $isunknown(stimulus[index])) begin
        break;
      end
      if (stimulus[index][63:60] != 4'h0) begin
        continue;
      end
      in_valid = 1'b1;
      in_data  = stimulus[index][51:0];
      do begin
        @(posedge clk_link);
      end while (in_ready !== 1'b1);
      words_sent++;
      #(LINK_PERIOD_NS / 4);
      in_valid = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string path;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "XCHECK FAIL no stimulus (+stimulus=FILE)");
    end
    if (dut.MULTIPLIERS != MULTIPLIERS) begin
      $fatal(1, "XCHECK FAIL design at %0d multipliers, testbench at %0d", dut.MULTIPLIERS, MULTIPLIERS);
    end
    $readmemh(path, stimulus);
    if ($isunknown(stimulus[0])) begin
      $fatal(1, "XCHECK FAIL stimulus %s cannot be read", path);
    end

    // Power-up reset: both pins low together for 16 cycles of each clock
    in_valid   = 1'b0;
    in_data    = '0;
    out_ready  = 1'b0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_link);
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD_NS / 4);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    checking   = 1'b1;

    fork
      send_words();
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk_core);
        $display("XCHECK FAIL watchdog after %0d words", words_sent);
      end
    join_any
    disable fork;
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    // Summary
    $display("%0d words in, %0d results out, %0d core and %0d link samples after reset",
             words_sent, results, core_samples, link_samples);
    if (unknown_samples != 0) begin
      $error("XCHECK FAIL %0d samples with unknown control state", unknown_samples);
    end else if (words_sent < TRAFFIC_WORDS || results == 0) begin
      $error("XCHECK FAIL traffic stopped after %0d words and %0d results", words_sent, results);
    end else begin
      $display("XCHECK PASS control state known over %0d core cycles after reset", core_samples);
    end
    $finish;
  end

endmodule
