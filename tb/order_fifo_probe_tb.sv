// ============================================================================
// order_fifo_probe_tb.sv : east merger order FIFO under link resets
// ============================================================================

module order_fifo_probe_tb #(
  parameter int MULTIPLIERS = 6,
  parameter int ORDER_DEPTH = 64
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

  // Each reset pin stays low for 16 link cycles, which is also 19 core
  // cycles, against the 8 of each clock that the pins need.
  localparam int  RESET_CYCLES    = 16;

  localparam int  STUCK_CYCLES    = 400;
  localparam int  DRAIN_CYCLES    = 2000;
  localparam int  OPEN_LIMIT      = 2000;
  localparam int  MAX_CORE_CYCLES = 200000;

  // The legal stream stops at partition 3's eleventh pair (pair 43 of the
  // view), which finds partition 3 full with 8 results, one in the merger's
  // entry and one pair at its bus. The reordered stream puts the pairs that
  // partitions 0 and 2 can still take before it. Past those partitions the
  // west stream holds 3 results at 7 cycles a pair (2 entries and the
  // collector's stage register) and 4 below (3 entries), and the legal
  // stream leaves room for one more only below 7 cycles.
  localparam int  BLOCKED_WORD    = 43;
  localparam int  EXTRA_PAIRS     = (PAIR_INTERVAL < 7) ? 1 : 0;

  // The paired stream releases one pair before each of its first link
  // resets. With out_ready low the partitions are full after at most
  // B + 1 pairs (B - 1 results in the order and 2 in the output stage, with
  // B = 42 at 7 cycles a pair and 43 below), so the later link resets come
  // with none.
  localparam int  PAIRED_PAIRS    = (PAIR_INTERVAL < 7) ? 44 : 43;
  localparam int  RELEASE_LIMIT   = 400;

  localparam int  BURST_PAIRS     = 48;
  localparam int  BURST_WAIT      = 600;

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
  // Observed state
  // ==========================================================================

  // A synthesized or routed netlist keeps the names of register outputs
  // only. The netlist run (PROBE_NETLIST) therefore counts a release by the
  // result code that the merger captures two cycles later, and a flush by
  // the dealer's invalidate_pending, which follows core_flush by one cycle.
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [2:0] sequence_capture;
  logic       order_write;
  logic       release_seen;
  logic       flush_seen;
  logic       core_running;
  logic       skid_valid;
  logic [1:0] dealer_mode;

  assign order_write = (sequence_capture != 3'd0);

`ifdef PROBE_NETLIST
  assign write_pointer    = {dut.\u_east_merger.write_pointer[6] , dut.\u_east_merger.write_pointer[5] ,
                             dut.\u_east_merger.write_pointer[4] , dut.\u_east_merger.write_pointer[3] ,
                             dut.\u_east_merger.write_pointer[2] , dut.\u_east_merger.write_pointer[1] ,
                             dut.\u_east_merger.write_pointer[0] };
  assign read_pointer     = {dut.\u_east_merger.read_pointer[6] , dut.\u_east_merger.read_pointer[5] ,
                             dut.\u_east_merger.read_pointer[4] , dut.\u_east_merger.read_pointer[3] ,
                             dut.\u_east_merger.read_pointer[2] , dut.\u_east_merger.read_pointer[1] ,
                             dut.\u_east_merger.read_pointer[0] };
  assign sequence_capture = {dut.\u_east_merger.sequence_capture[2] , dut.\u_east_merger.sequence_capture[1] ,
                             dut.\u_east_merger.sequence_capture[0] };
  assign release_seen     = order_write && sequence_capture inside {3'd1, 3'd2, 3'd3, 3'd7};
  assign flush_seen       = dut.\u_pair_dealer.invalidate_pending ;
  assign core_running     = rst_core_n;
  assign skid_valid       = dut.\u_output_stage.skid_valid ;
  assign dealer_mode      = {dut.\u_pair_dealer.mode[1] , dut.\u_pair_dealer.mode[0] };
`else
  assign write_pointer    = dut.u_east_merger.write_pointer;
  assign read_pointer     = dut.u_east_merger.read_pointer;
  assign sequence_capture = dut.u_east_merger.sequence_capture;
  assign release_seen     = dut.u_pair_dealer.release_pair;
  assign flush_seen       = dut.u_reset_control.core_flush;
  assign core_running     = dut.core_reset_n;
  assign skid_valid       = dut.u_output_stage.skid_valid;
  assign dealer_mode      = dut.u_pair_dealer.mode;
`endif

  // Pair beats taken by the partitions
  logic [3:0] pair_taken;

  assign pair_taken[0] = dut.u_partition0.bus_valid & dut.u_partition0.bus_ready & (dut.u_partition0.bus_kind == 3'd0);
  assign pair_taken[1] = dut.u_partition1.bus_valid & dut.u_partition1.bus_ready & (dut.u_partition1.bus_kind == 3'd0);
  assign pair_taken[2] = dut.u_partition2.bus_valid & dut.u_partition2.bus_ready & (dut.u_partition2.bus_kind == 3'd0);
  assign pair_taken[3] = dut.u_partition3.bus_valid & dut.u_partition3.bus_ready & (dut.u_partition3.bus_kind == 3'd0);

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

  task automatic add_marker();
    words.push_back(control_word(3'd0, 40'd0));
  endtask

  // One coefficient write to every partition: kl_t at its reset value 0
  task automatic add_packet();
    logic [39:0] header;
    logic [39:0] payload;
    logic [15:0] crc;
    header  = {4'b1111, 4'd2, 16'd0, 11'd0, 5'd1};
    payload = 40'd0;
    crc     = crc_update(crc_update(16'hFFFF, header), payload);
    words.push_back(control_word(3'd1, header));
    words.push_back(control_word(3'd2, payload));
    words.push_back(control_word(3'd3, {24'd0, crc}));
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int core_edge;
  int released;
  int taken;
  int results;
  int flushes;
  int invalidates;
  int occupancy;
  int greatest;
  int overflows;
  int overflow_reset;
  int resets_done;
  int last_output;

  always @(posedge clk_core) begin
    core_edge++;
    if (core_running === 1'b1) begin
      occupancy = int'(7'(write_pointer - read_pointer));
      if (occupancy > greatest) begin
        greatest = occupancy;
      end
      if (order_write === 1'b1 && occupancy >= ORDER_DEPTH) begin
        overflows++;
        if (overflows == 1) begin
          overflow_reset = resets_done;
          $display("PROBE FAIL: order FIFO written with %0d of %0d entries taken, code %0d, in link reset %0d (core cycle %0d)",
                   occupancy, ORDER_DEPTH, sequence_capture, resets_done, core_edge);
        end
      end
      if (release_seen === 1'b1) begin
        released++;
      end
      foreach (pair_taken[partition]) begin
        if (pair_taken[partition] === 1'b1) begin
          taken++;
        end
      end
      if (flush_seen === 1'b1) begin
        flushes++;
      end
      if (order_write === 1'b1 && sequence_capture === 3'd6) begin
        invalidates++;
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        results++;
        last_output = core_edge;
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

  // +link_phase_ps moves the link clock against the core clock.
  initial begin
    int link_phase_ps;
    clk_link = 1'b0;
    if (!$value$plusargs("link_phase_ps=%d", link_phase_ps)) begin
      link_phase_ps = int'(LINK_PHASE_NS * 1000.0);
    end
    #(link_phase_ps * 1ps);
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

  // A word is offered only while in_ready is high, so that it is taken at
  // the next edge and no offer is ever withdrawn. Sending ends when the
  // words run out or in_ready stays low for STUCK_CYCLES link cycles.
  task automatic send_words();
    int waiting;
    waiting = 0;
    while (words.size() > 0 && waiting < STUCK_CYCLES) begin
      if (in_ready === 1'b1) begin
        in_valid = 1'b1;
        in_data  = words.pop_front();
        waiting  = 0;
      end
      else begin
        in_valid = 1'b0;
        waiting++;
      end
      next_link_slot();
    end
    in_valid = 1'b0;
  endtask

  task automatic wait_open();
    int cycles;
    cycles = 0;
    while (in_ready !== 1'b1) begin
      next_link_slot();
      cycles++;
      if (cycles > OPEN_LIMIT) begin
        $display("PROBE FAIL: in_ready stayed low for %0d link cycles after link reset %0d", cycles, resets_done);
        summary();
      end
    end
  endtask

  task automatic link_reset();
    next_link_slot();
    rst_link_n = 1'b0;
    resets_done++;
    repeat (RESET_CYCLES) next_link_slot();
    rst_link_n = 1'b1;
  endtask

  // Entries of the order FIFO by code, from its head
  function automatic string order_contents();
`ifdef PROBE_NETLIST
    return "entries not read in a netlist";
`else
    int counts [8];
    int head;
    int taken_entries;
    int depth;
    depth = $size(dut.u_east_merger.order);
    head  = int'(read_pointer) % depth;
    taken_entries = int'(7'(write_pointer - read_pointer));
    foreach (counts[code]) begin
      counts[code] = 0;
    end
    for (int index = 0; index < taken_entries && index < depth; index++) begin
      counts[dut.u_east_merger.order[(head + index) % depth]]++;
    end
    return $sformatf("west %0d, partition 2 %0d, partition 1 %0d, partition 3 %0d, drain %0d, view %0d, invalidate %0d",
                     counts[1], counts[7], counts[2], counts[3], counts[4], counts[5], counts[6]);
`endif
  endfunction

  function automatic void summary();
    $display("order FIFO: greatest occupancy %0d of %0d entries, %0d writes into a full FIFO", greatest, ORDER_DEPTH, overflows);
    $display("FIGURE order_fifo_greatest %0d", greatest);
    $display("%0d link resets, %0d flushes, %0d invalidate codes written, %0d pairs released, %0d taken by the partitions, %0d results output",
             resets_done, flushes, invalidates, released, taken, results);
    if (overflows > 0) begin
      $display("PROBE FAIL: the order FIFO overflowed at link reset %0d", overflow_reset);
    end
    else if (results != released) begin
      $display("PROBE FAIL: %0d results output for %0d pairs released", results, released);
    end
    else if (taken != released) begin
      $display("PROBE FAIL: %0d pair beats taken by the partitions for %0d pairs released", taken, released);
    end
    else if (flushes != resets_done) begin
      $display("PROBE FAIL: %0d flushes for %0d link resets", flushes, resets_done);
    end
    else begin
      $display("PROBE PASS");
    end
    $finish;
  endfunction

  // ==========================================================================
  // Streams
  // ==========================================================================

  string stream;
  int    seed;
  int    link_resets;
  int    stalled;
  int    blocked;

  // First view with out_ready low throughout: the marker, the pairs that
  // fill the partitions, a good packet and the rest of the view's start.
  // Each link reset is followed by the restart of the stream.
  task automatic blocked_run();
    add_marker();
    for (int index = 0; index < BLOCKED_WORD; index++) begin
      words.push_back(view_pair(index));
    end
    if (stream == "reordered") begin
      for (int extra = 0; extra < EXTRA_PAIRS; extra++) begin
        words.push_back(pair_word((extra % 2) * 2, 10 + extra / 2));
      end
    end
    add_packet();
    for (int index = BLOCKED_WORD; index < BLOCKED_WORD + 40; index++) begin
      words.push_back(view_pair(index));
    end
    send_words();

    stalled = released;
    blocked = 0;
    while (blocked < STUCK_CYCLES) begin
      @(posedge clk_core);
      blocked = (released == stalled) ? blocked + 1 : 0;
      stalled = released;
    end
    $display("stalled: %0d pairs released, output register %b, skid register %b, dealer mode %0d",
             released, out_valid, skid_valid, dealer_mode);
    $display("stalled: order FIFO holds %0d (%s)", occupancy, order_contents());

    for (int reset = 0; reset < link_resets; reset++) begin
      link_reset();
      wait_open();
      add_marker();
      for (int index = 0; index < 8; index++) begin
        words.push_back(view_pair(index));
      end
      send_words();
      repeat (64) @(posedge clk_core);
      $display("link reset %0d: order FIFO holds %0d, %0d invalidate codes written", resets_done, occupancy, invalidates);
    end
  endtask

  // Partition 3 holds 10 pairs (8 results, one in the merger's entry and
  // one pair at its bus), and the first two results, of partitions 0 and 1,
  // leave for the output stage, so the pairs after the fortieth go to
  // partitions 0, 1, 2 and, below 7 cycles a pair, 0 again.
  function automatic logic [51:0] paired_word(int pair);
    int module_index;
    module_index = (pair < 40) ? pair % 4 : (pair - 40) % 3;
    return pair_word(module_index, 64 * ((pair / 4) % 8) + 63);
  endfunction

  // One pair in column 63, which is released at once, before each of the
  // first link resets. A restart marker would hold the dealer in its view
  // mode behind the waiting results, so none is sent, which makes this no
  // legal stream either.
  task automatic paired_run();
    add_marker();
    send_words();
    repeat (STUCK_CYCLES) @(posedge clk_core);

    for (int pair = 0; pair < PAIRED_PAIRS && pair < link_resets; pair++) begin
      stalled = released;
      words.push_back(paired_word(pair));
      send_words();
      blocked = 0;
      while (released == stalled && blocked < RELEASE_LIMIT) begin
        @(posedge clk_core);
        blocked++;
      end
      if (released != stalled + 1) begin
        $display("PROBE FAIL: pair %0d not released before link reset %0d (%0d pairs released)", pair, resets_done + 1, released);
        summary();
      end
      repeat (16) @(posedge clk_core);
      link_reset();
      wait_open();
      repeat (16) @(posedge clk_core);
      $display("link reset %0d: order FIFO holds %0d, %0d invalidate codes written", resets_done, occupancy, invalidates);
    end
    $display("paired: %0d pairs released, output register %b, skid register %b, dealer mode %0d",
             released, out_valid, skid_valid, dealer_mode);
    $display("paired: order FIFO holds %0d (%s)", occupancy, order_contents());

    while (resets_done < link_resets) begin
      link_reset();
      wait_open();
      repeat (64) @(posedge clk_core);
      $display("link reset %0d: order FIFO holds %0d, %0d invalidate codes written", resets_done, occupancy, invalidates);
    end
  endtask

  // A view's first 48 pairs fill the partitions and the FIFO, and the link
  // resets then come back to back: each pin pulse is 8 to 10 link cycles
  // long, with 0 to 30 core cycles from each rise to the next fall, and no
  // word between them. +seed draws the pulses.
  task automatic burst_run();
    int gap;
    add_marker();
    for (int index = 0; index < BURST_PAIRS; index++) begin
      words.push_back(view_pair(index));
    end
    send_words();
    words.delete();
    repeat (BURST_WAIT) @(posedge clk_core);
    $display("stalled: %0d pairs released, order FIFO holds %0d (%s)", released, occupancy, order_contents());

    for (int reset = 0; reset < link_resets; reset++) begin
      next_link_slot();
      rst_link_n = 1'b0;
      resets_done++;
      repeat (8 + $urandom_range(2)) next_link_slot();
      rst_link_n = 1'b1;
      gap = $urandom_range(30);
      repeat (gap) @(posedge clk_core);
      #(CORE_PERIOD_NS / 4.0);
    end
    wait_open();
    repeat (64) @(posedge clk_core);
    $display("burst: %0d link resets, order FIFO holds %0d, %0d invalidate codes written", resets_done, occupancy, invalidates);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    in_valid   = 1'b0;
    in_data    = '0;
    out_ready  = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;

    core_edge   = 0;
    released    = 0;
    taken       = 0;
    results     = 0;
    flushes     = 0;
    invalidates = 0;
    greatest    = 0;
    overflows   = 0;
    resets_done = 0;
    last_output = 0;

    if (!$value$plusargs("stream=%s", stream)) begin
      stream = "legal";
    end
    if (!$value$plusargs("link_resets=%d", link_resets)) begin
      link_resets = 32;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!(stream inside {"legal", "reordered", "paired", "burst"})) begin
      $display("PROBE FAIL: unknown stream %s", stream);
      $finish;
    end
`ifdef PROBE_NETLIST
    $display("stream %s, %0d link resets, %0d multipliers, pair interval %0d, order FIFO of %0d entries, netlist",
             stream, link_resets, MULTIPLIERS, PAIR_INTERVAL, ORDER_DEPTH);
`else
    $display("stream %s, %0d link resets, %0d multipliers, pair interval %0d, order FIFO of %0d entries (%0d in the design)",
             stream, link_resets, MULTIPLIERS, PAIR_INTERVAL, ORDER_DEPTH, $size(dut.u_east_merger.order));
`endif

    // Power-up reset of both pins
    repeat (RESET_CYCLES) @(posedge clk_link);
    @(posedge clk_core);
    #(CORE_PERIOD_NS / 4.0);
    rst_core_n = 1'b1;
    next_link_slot();
    rst_link_n = 1'b1;
    wait_open();

    if (stream == "paired") begin
      paired_run();
    end
    else if (stream == "burst") begin
      burst_run();
    end
    else begin
      blocked_run();
    end

    // Output opened: every released pair must leave
    @(posedge clk_core);
    #(CORE_PERIOD_NS / 4.0);
    out_ready = 1'b1;
    last_output = core_edge;
    if (stream == "burst") begin
      add_marker();
      repeat (8) words.push_back(control_word(3'd7, 40'd0));
      send_words();
    end
    while (core_edge - last_output < DRAIN_CYCLES) begin
      @(posedge clk_core);
    end
    summary();
  end

endmodule
