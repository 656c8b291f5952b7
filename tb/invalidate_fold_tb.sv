// ============================================================================
// invalidate_fold_tb.sv : view invalidation under link and core resets
// ============================================================================

module invalidate_fold_tb #(
  parameter int MULTIPLIERS = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD_NS  = 8.474;
  localparam real LINK_PERIOD_NS  = 10.416;
  localparam real LINK_PHASE_NS   = 1.414;

  localparam int  RESET_CYCLES    = 16;
  localparam int  OPEN_LIMIT      = 2000;
  localparam int  UPDATE_LIMIT    = 4000;
  localparam int  IDLE_CYCLES     = 200;
  localparam int  IDLE_LIMIT      = 20000;
  localparam int  MAX_CORE_CYCLES = 400000;

  localparam logic [1:0] MODE_WRITE = 2'd2;
  localparam logic [1:0] MODE_VIEW  = 2'd3;

  localparam logic [3:0] TABLE_CHANNEL     = 4'd0;
  localparam logic [3:0] TABLE_CALIBRATION = 4'd1;
  localparam logic [3:0] TABLE_COEFFICIENT = 4'd2;
  localparam logic [3:0] TABLE_KERNEL      = 4'd3;

  // Taps h[0..4] and v[0..4] in Q0.16. A view's sums then give estimates of
  // 50 to 140, which take under 1% off each sample.
  localparam logic [15:0] KERNEL [10] = '{16'd2048, 16'd4096, 16'd8192, 16'd4096, 16'd2048,
                                          16'd2048, 16'd4096, 16'd8192, 16'd4096, 16'd2048};

  // Reset values of the coefficient registers, written again so that a
  // write cut short by a link reset leaves them as they were
  localparam logic [19:0] COEFFICIENTS [12] = '{20'd0, 20'd16384, 20'd0, 20'd0, 20'd16384, 20'd0,
                                                20'd0, 20'd0, 20'd4096, 20'd0, 20'd4096, 20'd0};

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

  // Samples move with the view, so that every view has sums of its own.
  function automatic logic [51:0] pair_word(int view, int module_index, int row, int column);
    logic [19:0] top;
    logic [19:0] bottom;
    top    = 20'(380000 + 1000 * module_index + 300 * row + 7 * column + 500 * (view % 5));
    bottom = 20'(290000 + 800 * module_index + 200 * row + 5 * column + 300 * (view % 3));
    return {top, bottom, 1'b0, 2'(module_index), 3'(row), 6'(column)};
  endfunction

  logic [51:0] words [$];

  task automatic add_marker();
    words.push_back(control_word(3'd0, 40'd0));
  endtask

  task automatic add_packet(logic [3:0] mask, logic [3:0] table_code, int start, logic [31:0] values [$]);
    logic [39:0] header;
    logic [39:0] payload;
    logic [15:0] crc;
    header = {mask, table_code, 16'(start), 11'd0, 5'(values.size())};
    crc    = crc_update(16'hFFFF, header);
    words.push_back(control_word(3'd1, header));
    foreach (values[index]) begin
      payload = {8'd0, values[index]};
      crc     = crc_update(crc, payload);
      words.push_back(control_word(3'd2, payload));
    end
    words.push_back(control_word(3'd3, {24'd0, crc}));
  endtask

  // A view's pairs in the legal order, modules interleaved, with columns in
  // both halves of every tile row. A pair in column 30 or 62 has its right
  // neighbour present, and the view's last pair is in column 63.
  task automatic add_pairs(int view, int first_row, int last_row);
    int columns [4] = '{30, 31, 62, 63};
    for (int row = first_row; row <= last_row; row++) begin
      foreach (columns[index]) begin
        for (int module_index = 0; module_index < 4; module_index++) begin
          words.push_back(pair_word(view, module_index, row, columns[index]));
        end
      end
    end
  endtask

  // Offset and gain of every channel, top and bottom
  task automatic add_channel_table();
    logic [31:0] values [$];
    for (int entry = 0; entry < 512; entry++) begin
      values.push_back({16'(entry % 64), 16'(16384 + 4 * (entry % 16))});
      values.push_back({16'(entry % 32), 16'(16384 - 4 * (entry % 8))});
      if (values.size() == 16) begin
        add_packet(4'b1111, TABLE_CHANNEL, entry - 7, values);
        values.delete();
      end
    end
  endtask

  // Path lengths rise along both axes and stay far below the 65,534 of the
  // metal-only revision's rule, so both RTLs give the same words.
  task automatic add_calibration_table();
    logic [31:0] values [$];
    int          i;
    int          j;
    for (int node = 0; node < 2048; node++) begin
      i = node / 32;
      j = node % 32;
      values.push_back({16'(1000 + 500 * i + 40 * j), 16'(2000 + 30 * i + 900 * j)});
      if (values.size() == 16) begin
        add_packet(4'b1111, TABLE_CALIBRATION, node - 15, values);
        values.delete();
      end
    end
  endtask

  task automatic add_kernel();
    logic [31:0] values [$];
    foreach (KERNEL[tap]) begin
      values.push_back({16'd0, KERNEL[tap]});
    end
    add_packet(4'b1111, TABLE_KERNEL, 0, values);
  endtask

  // Twelve registers and four ignored addresses, sixteen writes in all
  task automatic add_coefficients();
    logic [31:0] values [$];
    for (int address = 0; address < 16; address++) begin
      values.push_back(address < 12 ? {12'd0, COEFFICIENTS[address]} : 32'd0);
    end
    add_packet(4'b1111, TABLE_COEFFICIENT, 0, values);
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int core_edge;
  int released;
  int results;
  int flushes;
  int invalidates;
  int failures;
  int estimate_count [4];
  logic [15:0] estimate_value [4][$];

  logic [3:0] estimate_taken;

  assign estimate_taken[0] = dut.u_partition0.bus_valid & dut.u_partition0.bus_ready & (dut.u_partition0.bus_kind == 3'd5);
  assign estimate_taken[1] = dut.u_partition1.bus_valid & dut.u_partition1.bus_ready & (dut.u_partition1.bus_kind == 3'd5);
  assign estimate_taken[2] = dut.u_partition2.bus_valid & dut.u_partition2.bus_ready & (dut.u_partition2.bus_kind == 3'd5);
  assign estimate_taken[3] = dut.u_partition3.bus_valid & dut.u_partition3.bus_ready & (dut.u_partition3.bus_kind == 3'd5);

  logic [3:0][51:0] partition_data;

  assign partition_data[0] = dut.u_partition0.bus_data;
  assign partition_data[1] = dut.u_partition1.bus_data;
  assign partition_data[2] = dut.u_partition2.bus_data;
  assign partition_data[3] = dut.u_partition3.bus_data;

  // Flushes seen in each dealer mode, by the dealer's invalidate_pending
  int flush_in_mode [4];

  function automatic void fail(string message);
    failures++;
    $display("FOLD FAIL: %s (core cycle %0d)", message, core_edge);
  endfunction

  always @(posedge clk_core) begin
    core_edge++;
    if (dut.core_reset_n === 1'b1) begin
      if (dut.u_pair_dealer.release_pair === 1'b1) begin
        released++;
      end
      if (dut.u_pair_dealer.invalidate_pending === 1'b1) begin
        flushes++;
        flush_in_mode[dut.u_pair_dealer.mode]++;
      end
      if (dut.u_pair_dealer.east_sequence_code === 3'd6) begin
        invalidates++;
      end
      for (int partition = 0; partition < 4; partition++) begin
        if (estimate_taken[partition] === 1'b1) begin
          $display("ESTIMATE partition %0d number %0d layer %0d tile %0d value %0d", partition, estimate_count[partition],
                   partition_data[partition][19], partition_data[partition][18:16], partition_data[partition][15:0]);
          estimate_value[partition].push_back(partition_data[partition][15:0]);
          estimate_count[partition]++;
        end
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        $display("OUTPUT %0d %08h", results, out_data);
        if ($isunknown(out_data)) begin
          fail($sformatf("output word %0d is %h", results, out_data));
        end
        results++;
      end
    end
    if (core_edge > MAX_CORE_CYCLES) begin
      fail("watchdog");
      summary();
    end
  end

  // ==========================================================================
  // Clocks and pins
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

  task automatic next_core_slot();
    @(posedge clk_core);
    #(CORE_PERIOD_NS / 4.0);
  endtask

  // A word is offered only while in_ready is high, so that no offer is ever
  // withdrawn.
  task automatic send_words();
    int waiting;
    waiting = 0;
    while (words.size() > 0) begin
      if (in_ready === 1'b1) begin
        in_valid = 1'b1;
        in_data  = words.pop_front();
        waiting  = 0;
      end
      else begin
        in_valid = 1'b0;
        waiting++;
        if (waiting > OPEN_LIMIT) begin
          fail($sformatf("in_ready low for %0d link cycles with %0d words to send", waiting, words.size()));
          summary();
        end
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
        fail($sformatf("in_ready low for %0d link cycles after a reset", cycles));
        summary();
      end
    end
  endtask

  task automatic link_reset();
    next_link_slot();
    rst_link_n = 1'b0;
    repeat (RESET_CYCLES) next_link_slot();
    rst_link_n = 1'b1;
  endtask

  // Until every released pair has left and the output has been quiet
  task automatic wait_idle();
    int quiet;
    int cycles;
    quiet  = 0;
    cycles = 0;
    while (quiet < IDLE_CYCLES) begin
      @(posedge clk_core);
      cycles++;
      quiet = (results == released && out_valid !== 1'b1) ? quiet + 1 : 0;
      if (cycles > IDLE_LIMIT) begin
        fail($sformatf("%0d results output for %0d pairs released", results, released));
        summary();
      end
    end
  endtask

  task automatic wait_mode(logic [1:0] mode, string place);
    int cycles;
    cycles = 0;
    while (dut.u_pair_dealer.mode !== mode) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > UPDATE_LIMIT) begin
        fail($sformatf("the dealer never reached %s", place));
        summary();
      end
    end
  endtask

  // ==========================================================================
  // View updates
  // ==========================================================================

  // The expected kind of each update's 64 estimates: all zero after a view
  // that a reset made invalid, all non-zero after a valid view.
  int    updates;
  string update_name [$];

  task automatic check_update(string name, bit valid);
    int cycles;
    int zeros;
    int ones;
    cycles = 0;
    while (estimate_count[0] < 16 * (updates + 1) || estimate_count[1] < 16 * (updates + 1)
           || estimate_count[2] < 16 * (updates + 1) || estimate_count[3] < 16 * (updates + 1)) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > UPDATE_LIMIT) begin
        fail($sformatf("update %0d (%s): estimates taken %0d, %0d, %0d, %0d", updates, name,
                       estimate_count[0], estimate_count[1], estimate_count[2], estimate_count[3]));
        summary();
      end
    end
    zeros = 0;
    ones  = 0;
    for (int partition = 0; partition < 4; partition++) begin
      for (int index = 16 * updates; index < 16 * (updates + 1); index++) begin
        if (estimate_value[partition][index] == 16'd0) begin
          zeros++;
        end
        else if (!$isunknown(estimate_value[partition][index])) begin
          ones++;
        end
      end
    end
    $display("update %0d, %s: %0d zero and %0d non-zero estimates, %s expected", updates, name, zeros, ones,
             valid ? "valid" : "zero");
    if (valid ? (ones != 64) : (zeros != 64)) begin
      fail($sformatf("update %0d (%s) gave %0d zero and %0d non-zero estimates", updates, name, zeros, ones));
    end
    update_name.push_back(name);
    updates++;
  endtask

  task automatic marker(string name, bit valid);
    add_marker();
    send_words();
    check_update(name, valid);
  endtask

  // A flush must have reached the dealer in the given mode since the count
  // was taken.
  task automatic require_flush(int count, logic [1:0] mode, string place);
    if (flush_in_mode[mode] == count) begin
      fail($sformatf("no flush reached the dealer %s", place));
    end
    else begin
      $display("flush reached the dealer %s", place);
    end
  endtask

  task automatic report_flushes(int count, string place, bit required);
    $display("%0d flushes reached the dealer %s", flushes - count, place);
    if (required && flushes == count) begin
      fail($sformatf("no flush reached the dealer %s", place));
    end
  endtask

  // After a core reset the kernel is zero, so the stream restarts with a
  // marker, a kernel write and two views before the estimates are valid.
  task automatic restart_after_core_reset(int view, string name);
    marker({name, ", first view after the core reset"}, 1'b0);
    add_kernel();
    add_pairs(view, 0, 7);
    send_words();
    marker({name, ", kernel still zero in the update"}, 1'b0);
    add_pairs(view + 1, 0, 7);
    send_words();
    marker({name, ", view with no reset"}, 1'b1);
  endtask

  function automatic void summary();
    $display("%0d updates, %0d flushes, %0d invalidate codes written, %0d pairs released, %0d results output",
             updates, flushes, invalidates, released, results);
    if (results != released) begin
      fail($sformatf("%0d results output for %0d pairs released", results, released));
    end
    if (failures == 0) begin
      $display("FOLD PASS");
    end
    else begin
      $display("FOLD FAIL: %0d failures", failures);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  int flushes_before;
  int reset_end;

  initial begin
    rst_core_n  = 1'b0;
    rst_link_n  = 1'b0;
    in_valid    = 1'b0;
    in_data     = '0;
    out_ready   = 1'b1;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    core_edge   = 0;
    released    = 0;
    results     = 0;
    flushes     = 0;
    invalidates = 0;
    failures    = 0;
    updates     = 0;
    foreach (estimate_count[partition]) begin
      estimate_count[partition] = 0;
    end
    foreach (flush_in_mode[mode]) begin
      flush_in_mode[mode] = 0;
    end

    $display("invalidation run at %0d multipliers", MULTIPLIERS);

    // Power-up reset of both pins
    repeat (RESET_CYCLES) @(posedge clk_link);
    next_core_slot();
    rst_core_n = 1'b1;
    next_link_slot();
    rst_link_n = 1'b1;
    wait_open();

    // Link reset once the FIFO has opened after power-up, before any view
    // code has been written. One during the FIFO's reset handshake reaches
    // the dealer as no flush.
    link_reset();
    wait_open();
    report_flushes(0, "after the power-up reset", 1'b1);

    // Tables
    add_channel_table();
    add_calibration_table();
    add_kernel();
    send_words();
    wait_idle();
    $display("tables loaded at core cycle %0d", core_edge);

    // Valid views
    marker("first view after power-up", 1'b0);
    add_pairs(0, 0, 7);
    send_words();
    marker("view 0, no reset", 1'b1);

    // One link reset in mid-view with pairs in flight
    add_pairs(1, 0, 7);
    send_words();
    repeat (20) @(posedge clk_core);
    link_reset();
    wait_open();
    marker("view 1, one link reset", 1'b0);

    // Three link resets, each after pairs that are released before it, and
    // no restart marker between them
    add_pairs(2, 0, 2);
    send_words();
    repeat (20) @(posedge clk_core);
    link_reset();
    wait_open();
    add_pairs(2, 3, 5);
    send_words();
    repeat (20) @(posedge clk_core);
    link_reset();
    wait_open();
    add_pairs(2, 6, 7);
    send_words();
    repeat (20) @(posedge clk_core);
    link_reset();
    wait_open();
    marker("view 2, three link resets between releases", 1'b0);

    // Three link resets back to back
    add_pairs(3, 0, 7);
    send_words();
    repeat (20) @(posedge clk_core);
    for (int reset = 0; reset < 3; reset++) begin
      link_reset();
      wait_open();
    end
    marker("view 3, three link resets back to back", 1'b0);

    add_pairs(4, 0, 7);
    send_words();
    marker("view 4, no reset", 1'b1);

    // Link reset during the update of a valid view, which invalidates the
    // view that the update opens. A restart marker would close that view
    // empty, so its pairs follow the link reset without one.
    add_pairs(5, 0, 7);
    send_words();
    flushes_before = flush_in_mode[MODE_VIEW];
    add_marker();
    send_words();
    wait_mode(MODE_VIEW, "its view update");
    link_reset();
    check_update("view 5, no reset, link reset during its update", 1'b1);
    require_flush(flushes_before, MODE_VIEW, "during a view update");
    wait_open();
    add_pairs(6, 0, 7);
    send_words();
    marker("view 6, opened by the update that the link reset hit", 1'b0);

    add_pairs(7, 0, 7);
    send_words();
    marker("view 7, no reset", 1'b1);

    // Link reset during a packet write
    add_pairs(8, 0, 7);
    add_coefficients();
    flushes_before = flush_in_mode[MODE_WRITE];
    send_words();
    wait_mode(MODE_WRITE, "its packet write");
    link_reset();
    require_flush(flushes_before, MODE_WRITE, "during a packet write");
    wait_open();
    marker("view 8, link reset during a packet write", 1'b0);

    add_pairs(9, 0, 7);
    send_words();
    marker("view 9, no reset", 1'b1);

    // Link reset in the first link cycle after the core reset pin rises
    add_pairs(10, 0, 7);
    send_words();
    wait_idle();
    flushes_before = flushes;
    next_core_slot();
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) next_core_slot();
    rst_core_n = 1'b1;
    link_reset();
    wait_open();
    report_flushes(flushes_before, "after the core reset pin rose", 1'b1);
    restart_after_core_reset(11, "link reset as the core reset pin rises");

    // Link reset in the first link cycle after the core domain leaves reset
    add_pairs(13, 0, 7);
    send_words();
    wait_idle();
    flushes_before = flushes;
    next_core_slot();
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) next_core_slot();
    rst_core_n = 1'b1;
    @(posedge dut.core_reset_n);
    reset_end = core_edge;
    next_link_slot();
    rst_link_n = 1'b0;
    $display("link reset pin fell %0d core edges after the core domain left reset", core_edge - reset_end);
    repeat (RESET_CYCLES) next_link_slot();
    rst_link_n = 1'b1;
    wait_open();
    report_flushes(flushes_before, "after the core domain left reset", 1'b1);
    restart_after_core_reset(14, "link reset as the core domain leaves reset");

    // Link reset inside a core reset, and core reset inside a link reset
    add_pairs(16, 0, 7);
    send_words();
    wait_idle();
    flushes_before = flushes;
    next_core_slot();
    rst_core_n = 1'b0;
    repeat (4) next_link_slot();
    rst_link_n = 1'b0;
    repeat (RESET_CYCLES) next_core_slot();
    rst_core_n = 1'b1;
    repeat (8) next_link_slot();
    rst_link_n = 1'b1;
    wait_open();
    report_flushes(flushes_before, "after a link reset that outlasted a core reset", 1'b0);
    restart_after_core_reset(17, "link reset overlapping the end of a core reset");

    add_pairs(19, 0, 7);
    send_words();
    wait_idle();
    flushes_before = flushes;
    next_link_slot();
    rst_link_n = 1'b0;
    repeat (4) next_core_slot();
    rst_core_n = 1'b0;
    repeat (8) next_link_slot();
    rst_link_n = 1'b1;
    repeat (RESET_CYCLES) next_core_slot();
    rst_core_n = 1'b1;
    wait_open();
    report_flushes(flushes_before, "after a core reset that outlasted a link reset", 1'b0);
    restart_after_core_reset(20, "core reset inside a link reset");

    add_pairs(22, 0, 7);
    send_words();
    wait_idle();
    summary();
  end

endmodule
