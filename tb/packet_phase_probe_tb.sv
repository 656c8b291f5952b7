// ============================================================================
// packet_phase_probe_tb.sv : latency and rate after a good packet
// ============================================================================

module packet_phase_probe_tb #(
  parameter int MULTIPLIERS = 6
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD_NS  = 8.474;
  localparam real LINK_PERIOD_NS  = 10.416;
  localparam real LINK_PHASE_NS   = 1.414;
  localparam int  PAIR_INTERVAL   = (40 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int  RESET_CYCLES    = 16;
  localparam int  VIEW_PAIRS      = 2048;
  localparam int  LEAST_AFTER     = 1200;
  localparam int  MAX_CORE_CYCLES = 20000;

  // ==========================================================================
  // Bounds
  // ==========================================================================

  // Latency counts from the release, the cycle in which the dealer reads the
  // pair from the FIFO, to the first cycle of its result in the output
  // register. With out_ready high throughout, no result waits at the output,
  // so every result is held to the bound.
  localparam int  RELEASE_BOUND   = 42;

  // A good packet holds releases only for its drain and its write, so the
  // pairs after it must keep the workload's rate: 4 pairs a pair interval at
  // 118 MHz, rounded down to whole M pairs/s (67.0 at 7 cycles a pair, 94.0
  // at 5). The rate runs from the first release after the packet to the last.
  localparam real CORE_MHZ        = 118.0;
  localparam real RATE_BOUND      = $floor(4.0 * CORE_MHZ / PAIR_INTERVAL) / CORE_MHZ;

  // ==========================================================================
  // Device under test
  // ==========================================================================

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
  // Words
  // ==========================================================================

  function automatic logic [51:0] pair_word(int module_index, int position);
    logic [19:0] top;
    logic [19:0] bottom;
    top    = 20'(400000 + 37 * position + 1000 * module_index);
    bottom = 20'(300000 + 29 * position + 1000 * module_index);
    return {top, bottom, 1'b0, 2'(module_index), 3'(position / 64), 6'(position % 64)};
  endfunction

  function automatic logic [51:0] control_word(logic [2:0] kind, logic [39:0] payload);
    return {payload, 1'b1, kind, 8'd0};
  endfunction

  function automatic logic [15:0] crc_update(logic [15:0] crc, logic [39:0] payload);
    logic [15:0] value;
    value = crc;
    for (int index = 39; index >= 0; index--) begin
      value = {value[14:0], 1'b0} ^ ((value[15] ^ payload[index]) ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  // Pair of the legal order: modules interleaved, each in row-major order
  function automatic logic [51:0] view_pair(int index);
    return pair_word(index % 4, index / 4);
  endfunction

  logic [51:0] words [$];

  // One coefficient write to partition 0: kl_t at its reset value 0
  task automatic add_packet();
    logic [39:0] header;
    logic [39:0] payload;
    logic [15:0] crc;
    header  = {4'b0001, 4'd2, 16'd0, 11'd0, 5'd1};
    payload = 40'd0;
    crc     = crc_update(crc_update(16'hFFFF, header), payload);
    words.push_back(control_word(3'd1, header));
    words.push_back(control_word(3'd2, payload));
    words.push_back(control_word(3'd3, {24'd0, crc}));
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int pairs_before;
  int pairs_after;
  int core_edge;
  int released;
  int results;
  int loaded;
  int unmatched;
  int packets_written;
  int write_edge;
  int last_before;
  int first_after;
  int last_after;
  int greatest;
  int greatest_result;
  int over_bound;
  int first_over;
  int release_bound;
  int release_edge [$];

  // A release sampled at edge n is the FIFO read of cycle n. A load sampled
  // at edge m puts the result in the output register from cycle m + 1.
  always @(posedge clk_core) begin
    int latency;
    core_edge++;
    if (dut.core_reset_n === 1'b1) begin
      if (dut.u_pair_dealer.packet_done === 1'b1) begin
        packets_written++;
        write_edge = core_edge;
      end
      if (dut.u_pair_dealer.release_pair === 1'b1) begin
        release_edge.push_back(core_edge);
        if (released < pairs_before) begin
          last_before = core_edge;
        end
        else begin
          if (released == pairs_before) begin
            first_after = core_edge;
          end
          last_after = core_edge;
        end
        released++;
      end
      if (dut.u_output_stage.out_load === 1'b1) begin
        if (release_edge.size() == 0) begin
          unmatched++;
        end
        else begin
          latency = core_edge + 1 - release_edge.pop_front();
          if (latency > greatest) begin
            greatest        = latency;
            greatest_result = loaded;
          end
          if (latency > release_bound) begin
            if (over_bound == 0) begin
              first_over = loaded;
            end
            over_bound++;
          end
          loaded++;
        end
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        results++;
      end
    end
    if (core_edge > MAX_CORE_CYCLES) begin
      $display("PROBE FAIL: watchdog after %0d core cycles", core_edge);
      summary();
    end
  end

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_link = 1'b0;
    #(LINK_PHASE_NS);
    forever begin
      clk_link = 1'b1;
      #(LINK_PERIOD_NS / 2.0);
      clk_link = 1'b0;
      #(LINK_PERIOD_NS / 2.0);
    end
  end

  // Inputs change a quarter period after an edge.
  task automatic next_link_slot();
    @(posedge clk_link);
    #(LINK_PERIOD_NS / 4.0);
  endtask

  // One word a link cycle whenever in_ready is high, which is the link's
  // full rate. A word is offered only while in_ready is high, so that it is
  // taken at the next edge and no offer is ever withdrawn.
  task automatic send_words();
    while (words.size() > 0) begin
      if (in_ready === 1'b1) begin
        in_valid = 1'b1;
        in_data  = words.pop_front();
      end
      else begin
        in_valid = 1'b0;
      end
      next_link_slot();
    end
    in_valid = 1'b0;
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  // Every failed check is reported, and the last line is the verdict.
  function automatic void summary();
    real rate;
    int  released_after;
    int  failed;
    released_after = released - pairs_before;
    rate = (released_after > 1 && last_after > first_after)
         ? real'(released_after - 1) / real'(last_after - first_after) : 0.0;
    $display("%0d pairs released, %0d of them after the packet, %0d results output, %0d of 1 good packet written",
             released, released_after, results, packets_written);
    if (pairs_before > 0) begin
      $display("packet: last release before it in core cycle %0d, write in %0d, first release after it in %0d",
               last_before, write_edge, first_after);
    end
    else begin
      $display("packet: write in core cycle %0d, first release in %0d", write_edge, first_after);
    end
    $display("latency from the release: greatest %0d cycles (result %0d), %0d results over %0d cycles",
             greatest, greatest_result, over_bound, release_bound);
    if (over_bound > 0) begin
      $display("latency from the release: first result over the bound is result %0d", first_over);
    end
    $display("rate after the packet: %0.3f pairs a core cycle, %0.1f M pairs/s, bound %0.3f",
             rate, rate * CORE_MHZ, RATE_BOUND);
    $display("FIGURE packet_phase_latency %0d", greatest);
    $display("FIGURE packet_phase_pairs_per_cycle %0.3f", rate);
    failed = 0;
    if (packets_written != 1) begin
      $display("PROBE FAIL: %0d good packets written, 1 sent", packets_written);
      failed++;
    end
    if (released != VIEW_PAIRS || results != released || unmatched != 0) begin
      $display("PROBE FAIL: %0d pairs sent, %0d released, %0d results output, %0d loaded with no pair released",
               VIEW_PAIRS, released, results, unmatched);
      failed++;
    end
    if (greatest > release_bound) begin
      $display("PROBE FAIL: greatest latency %0d cycles, bound %0d", greatest, release_bound);
      failed++;
    end
    if (rate < RATE_BOUND) begin
      $display("PROBE FAIL: %0.3f pairs a cycle after the packet, bound %0.3f", rate, RATE_BOUND);
      failed++;
    end
    if (failed == 0) begin
      $display("PROBE PASS");
    end
    else begin
      $display("PROBE FAIL: %0d of 4 checks failed", failed);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    in_valid   = 1'b0;
    in_data    = '0;
    out_ready  = 1'b1;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;

    core_edge       = 0;
    released        = 0;
    results         = 0;
    loaded          = 0;
    unmatched       = 0;
    packets_written = 0;
    write_edge      = 0;
    last_before     = 0;
    first_after     = 0;
    last_after      = 0;
    greatest        = 0;
    greatest_result = 0;
    over_bound      = 0;
    first_over      = 0;

    if (!$value$plusargs("pairs_before=%d", pairs_before)) begin
      pairs_before = 0;
    end
    if (!$value$plusargs("release_bound=%d", release_bound)) begin
      release_bound = RELEASE_BOUND;
    end
    pairs_after = VIEW_PAIRS - pairs_before;
    if (pairs_before < 0 || pairs_after < LEAST_AFTER) begin
      $display("PROBE FAIL: %0d pairs before the packet leave fewer than %0d after it", pairs_before, LEAST_AFTER);
      $finish;
    end
    if (dut.MULTIPLIERS != MULTIPLIERS) begin
      $display("PROBE FAIL: the design has %0d multipliers and the bench %0d", dut.MULTIPLIERS, MULTIPLIERS);
      $finish;
    end
    $display("packet after %0d of the view's pairs and before %0d, %0d multipliers, pair interval %0d, latency bound %0d, rate bound %0.3f",
             pairs_before, pairs_after, MULTIPLIERS, PAIR_INTERVAL, release_bound, RATE_BOUND);

    // Power-up reset of both pins
    repeat (RESET_CYCLES) @(posedge clk_link);
    @(posedge clk_core);
    #(CORE_PERIOD_NS / 4.0);
    rst_core_n = 1'b1;
    next_link_slot();
    rst_link_n = 1'b1;
    while (in_ready !== 1'b1) begin
      next_link_slot();
    end

    // View marker, pairs, packet and the rest of the view. The view's last
    // four pairs are in column 63, so each is released without a word behind it.
    words.push_back(control_word(3'd0, 40'd0));
    for (int index = 0; index < pairs_before; index++) begin
      words.push_back(view_pair(index));
    end
    add_packet();
    for (int index = pairs_before; index < VIEW_PAIRS; index++) begin
      words.push_back(view_pair(index));
    end
    send_words();

    while (results < VIEW_PAIRS) begin
      @(posedge clk_core);
    end
    repeat (PAIR_INTERVAL * 8) @(posedge clk_core);
    summary();
  end

endmodule
