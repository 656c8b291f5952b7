// ============================================================================
// packet_phase_probe_tb.sv : latency and rate after packets and stalls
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
  localparam real LINK_START_NS   = 1.414;
  localparam int  LINK_PHASES     = 8;
  localparam int  PAIR_INTERVAL   = (40 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int  RESET_CYCLES    = 16;
  localparam int  VIEW_PAIRS      = 2048;
  localparam int  LEAST_AFTER     = 1200;
  localparam int  CASE_CYCLES     = 16000;

  // ==========================================================================
  // Bounds
  // ==========================================================================

  // Latency counts from the release, the cycle in which the dealer reads the
  // pair from the FIFO, to the first cycle of its result in the output
  // register.
  localparam int  RELEASE_BOUND   = 42;

  // With out_ready high, the next release follows the read of a good
  // packet's CRC word by at most 76 cycles (specification, section 6.3).
  localparam int  HOLD_BOUND      = 76;

  // The bound holds with no earlier result waiting at the output. A pair
  // released x cycles after out_ready rises at the end of a stall waits
  // behind at most 45 results, which leave at 4 every F cycles while they
  // wait (6 at 7 cycles a pair, 4.8 at 5), so it is held to
  // 45 F / 4 - x (1 - F / T), or to the bound where that is larger
  // (specification, section 9.1). From DRAIN_CYCLES after the rise that is
  // the bound itself.
  localparam real WAITING_FRAME   = (PAIR_INTERVAL < 7) ? 4.8 : 6.0;
  localparam real DRAIN_START     = 45.0 * WAITING_FRAME / 4.0;
  localparam real DRAIN_SLOPE     = 1.0 - WAITING_FRAME / PAIR_INTERVAL;

  // The pairs after a packet or a stall must keep the workload's rate: 4 pairs
  // a pair interval at 118 MHz, rounded down to whole M pairs/s (67.0 at
  // 7 cycles a pair, 94.0 at 5). Their results must leave at that rate, and
  // so must their releases, counted after a stall from DRAIN_CYCLES after
  // the rise, since the first releases then wait for the partitions' result
  // credits once.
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
  // Case plan
  // ==========================================================================

  string family;
  bit    packet_family;
  int    pairs_first;
  int    pairs_last;
  int    length_first;
  int    length_last;
  int    start_first;
  int    start_last;
  int    phase_offset;
  int    release_bound;
  int    drain_cycles;

  // Case under way
  int    pairs_before;
  int    stall_length;
  int    stall_start;
  int    link_phase;
  int    cases_run;
  int    cases_failed;

  // The link phase, in eighths of a core period, follows a fixed rule, so
  // that neighbouring pair counts, stall lengths and stall starts each see
  // all eight phases.
  function automatic int phase_of_case(int pairs, int length, int start);
    return (3 * pairs + 5 * length + 3 * start + phase_offset) % LINK_PHASES;
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int core_edge;
  int case_edge;
  bit case_open;
  bit watchdog;

  int released;
  int released_after;
  int order_errors;
  int loaded;
  int results;
  int unmatched;
  int leftover;
  int packets_written;
  int crc_edge;
  int hold_bound;
  int first_load;
  int first_after;
  int last_after;
  int released_settled;
  int first_settled;
  int last_settled;
  int first_output;
  int last_output;
  int greatest;
  int greatest_late;
  int over_bound;

  // Each release waits here for its result, with its cycle, whether it
  // follows the packet or the stall, its bound, and whether it comes
  // DRAIN_CYCLES or more after the rise of out_ready.
  int  release_edge [$];
  bit  release_after [$];
  real release_limit [$];
  bit  release_late [$];

  // Cycle n is the cycle that ends at core edge n. A release sampled at edge n
  // is the FIFO read of cycle n, a load sampled at edge m puts the result in
  // the output register from cycle m + 1, and out_ready set after edge n is
  // sampled at edge n + 1.
  function automatic bit stalled(int cycle);
    return !packet_family && first_load > 0
        && cycle >= first_load + stall_start && cycle < first_load + stall_start + stall_length;
  endfunction

  function automatic bit after_perturbation(int cycle);
    if (packet_family) begin
      return released >= pairs_before;
    end
    return first_load > 0 && cycle >= first_load + stall_start + stall_length;
  endfunction

  // Every result of a packet case is held to the bound, since out_ready never
  // falls. After a stall, the bound of a pair follows its release's distance
  // from the rise of out_ready.
  function automatic real bound_of_release(int cycle);
    real drain;
    if (packet_family) begin
      return real'(release_bound);
    end
    drain = DRAIN_START - DRAIN_SLOPE * real'(cycle - (first_load + stall_start + stall_length));
    return (drain > real'(release_bound)) ? drain : real'(release_bound);
  endfunction

  always @(posedge clk_core) begin
    int          latency;
    bit          after;
    real         limit;
    bit          late;
    logic [51:0] expected;
    core_edge++;
    if (case_open && dut.core_reset_n === 1'b1) begin
      case_edge++;

      // Releases, in the order of the view
      if (dut.u_pair_dealer.release_pair === 1'b1) begin
        expected = view_pair(released);
        if (dut.u_pair_dealer.head_word[11:0] !== expected[11:0]) begin
          order_errors++;
        end
        after  = after_perturbation(core_edge);
        limit  = bound_of_release(core_edge);
        late   = packet_family || (core_edge >= first_load + stall_start + stall_length + drain_cycles);
        if (after) begin
          if (released_after == 0) begin
            first_after = core_edge;
          end
          last_after = core_edge;
          released_after++;
          if (late) begin
            if (released_settled == 0) begin
              first_settled = core_edge;
            end
            last_settled = core_edge;
            released_settled++;
          end
        end
        release_edge.push_back(core_edge);
        release_after.push_back(after);
        release_limit.push_back(limit);
        release_late.push_back(late);
        released++;
      end

      // Loads of the output register, matched in release order
      if (dut.u_output_stage.out_load === 1'b1) begin
        if (release_edge.size() == 0) begin
          unmatched++;
        end
        else begin
          if (loaded == 0) begin
            first_load = core_edge + 1;
          end
          latency = core_edge + 1 - release_edge.pop_front();
          after   = release_after.pop_front();
          limit   = release_limit.pop_front();
          late    = release_late.pop_front();
          if (after) begin
            if (first_output == 0) begin
              first_output = core_edge;
            end
            last_output = core_edge;
          end
          if (after || packet_family) begin
            if (latency > greatest) begin
              greatest = latency;
            end
            if (real'(latency) > limit) begin
              over_bound++;
            end
            if (late && latency > greatest_late) begin
              greatest_late = latency;
            end
          end
          loaded++;
        end
      end

      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        results++;
      end
      if (dut.u_pair_dealer.packet_done === 1'b1) begin
        packets_written++;
      end
      if (dut.u_stream_decoder.accept_packet === 1'b1) begin
        crc_edge = core_edge;
      end
      if (case_edge > CASE_CYCLES) begin
        watchdog = 1'b1;
      end
    end
  end

  // The output stays ready but for the stall of a stall case.
  always @(posedge clk_core) begin
    #(CORE_PERIOD_NS / 4.0);
    out_ready = !stalled(core_edge + 1);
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

  // The link clock can be held low between views, so that its next rising
  // edge falls at a chosen time after a core edge. A longer low phase is
  // harmless while no word is sent.
  realtime link_align_time;
  bit      link_align;

  initial begin
    clk_link   = 1'b0;
    link_align = 1'b0;
    #(LINK_START_NS);
    forever begin
      if (link_align) begin
        if (link_align_time > $realtime) begin
          #(link_align_time - $realtime);
        end
        link_align = 1'b0;
      end
      clk_link = 1'b1;
      #(LINK_PERIOD_NS / 2.0);
      clk_link = 1'b0;
      #(LINK_PERIOD_NS / 2.0);
    end
  end

  // Core edges fall at half a period and then every period.
  task automatic align_link(int phase);
    realtime edge_time;
    edge_time = CORE_PERIOD_NS / 2.0
              + CORE_PERIOD_NS * $ceil(($realtime + 2.0 * LINK_PERIOD_NS) / CORE_PERIOD_NS);
    link_align_time = edge_time + CORE_PERIOD_NS * (phase + 0.5) / LINK_PHASES;
    link_align      = 1'b1;
    while (link_align) begin
      @(posedge clk_core);
    end
  endtask

  // Inputs change a quarter period after an edge.
  task automatic next_link_slot();
    @(posedge clk_link);
    #(LINK_PERIOD_NS / 4.0);
  endtask

  // One word a link cycle whenever in_ready is high, which is the link's
  // full rate. A word is offered only while in_ready is high, so that it is
  // taken at the next edge and no offer is ever withdrawn.
  task automatic send_words();
    next_link_slot();
    while (words.size() > 0 && !watchdog) begin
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
    words.delete();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic clear_case();
    leftover        = release_edge.size();
    released        = 0;
    released_after  = 0;
    order_errors    = 0;
    loaded          = 0;
    results         = 0;
    unmatched       = 0;
    packets_written = 0;
    crc_edge        = 0;
    first_load      = 0;
    first_after     = 0;
    last_after      = 0;
    released_settled = 0;
    first_settled   = 0;
    last_settled    = 0;
    first_output    = 0;
    last_output     = 0;
    greatest        = 0;
    greatest_late   = 0;
    over_bound      = 0;
    case_edge       = 0;
    watchdog        = 1'b0;
    release_edge.delete();
    release_after.delete();
    release_limit.delete();
    release_late.delete();
  endtask

  // A view marker, the view's pairs and, in a packet case, the packet after
  // the first pairs_before of them. The view's last four pairs are in
  // column 63, so each is released without a word behind it.
  task automatic run_case();
    link_phase = phase_of_case(pairs_before, stall_length, stall_start);
    align_link(link_phase);
    clear_case();
    case_open = 1'b1;
    words.push_back(control_word(3'd0, 40'd0));
    for (int index = 0; index < VIEW_PAIRS; index++) begin
      if (packet_family && index == pairs_before) begin
        add_packet();
      end
      words.push_back(view_pair(index));
    end
    send_words();
    while (results < VIEW_PAIRS && !watchdog) begin
      @(posedge clk_core);
    end
    repeat (PAIR_INTERVAL * 8) @(posedge clk_core);
    case_open = 1'b0;
    judge_case();
  endtask

  // One line a case: its verdict, its figures and the checks it missed
  task automatic judge_case();
    real   rate;
    real   output_rate;
    string misses;
    string name;
    string latency;
    rate        = (released_settled > 1 && last_settled > first_settled)
                ? real'(released_settled - 1) / real'(last_settled - first_settled) : 0.0;
    output_rate = (released_after > 1 && last_output > first_output)
                ? real'(released_after - 1) / real'(last_output - first_output) : 0.0;
    misses = "";
    if (watchdog) begin
      misses = {misses, " watchdog"};
    end
    if (leftover != 0 || released != VIEW_PAIRS || order_errors != 0 || loaded != VIEW_PAIRS
        || results != VIEW_PAIRS || unmatched != 0) begin
      misses = {misses, " count"};
    end
    if (packet_family && (crc_edge == 0 || first_after - crc_edge > hold_bound)) begin
      misses = {misses, " hold"};
    end
    if (packets_written != (packet_family ? 1 : 0)) begin
      misses = {misses, " packet"};
    end
    if (over_bound > 0) begin
      misses = {misses, " latency"};
    end
    if (released_settled < LEAST_AFTER || rate < RATE_BOUND || output_rate < RATE_BOUND) begin
      misses = {misses, " rate"};
    end
    if (packet_family) begin
      $sformat(name, "packet m%0d pairs %0d", MULTIPLIERS, pairs_before);
      $sformat(latency, "latency %0d (%0d over %0d)", greatest, over_bound, release_bound);
    end
    else begin
      $sformat(name, "stall m%0d length %0d start %0d", MULTIPLIERS, stall_length, stall_start);
      $sformat(latency, "latency %0d (%0d over the drain bound, %0d from %0d cycles after the rise)",
               greatest, over_bound, greatest_late, drain_cycles);
    end
    $display("CASE %s  %s: link phase %0d, %s, release rate %0.3f, output rate %0.3f, %0d released (%0d after), %0d output, %0d packets written, hold %0d%s%s",
             (misses == "") ? "PASS" : "FAIL", name, link_phase, latency, rate, output_rate,
             released, released_after, results, packets_written,
             packet_family ? first_after - crc_edge : 0,
             (misses == "") ? "" : ", missed:", misses);
    cases_run++;
    if (misses != "") begin
      cases_failed++;
    end
  endtask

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
    core_edge  = 0;
    case_open  = 1'b0;
    cases_run  = 0;
    cases_failed = 0;
    stall_length = 0;
    stall_start  = 0;
    pairs_before = 0;
    clear_case();

    if (!$value$plusargs("family=%s", family)) begin
      family = "packet";
    end
    packet_family = (family == "packet");
    if (!$value$plusargs("pairs_first=%d", pairs_first)) pairs_first = 0;
    if (!$value$plusargs("pairs_last=%d", pairs_last)) pairs_last = pairs_first;
    if (!$value$plusargs("length_first=%d", length_first)) length_first = 1;
    if (!$value$plusargs("length_last=%d", length_last)) length_last = length_first;
    if (!$value$plusargs("start_first=%d", start_first)) start_first = 0;
    if (!$value$plusargs("start_last=%d", start_last)) start_last = start_first;
    if (!$value$plusargs("phase_offset=%d", phase_offset)) phase_offset = 0;
    if (!$value$plusargs("release_bound=%d", release_bound)) release_bound = RELEASE_BOUND;
    if (!$value$plusargs("hold_bound=%d", hold_bound)) hold_bound = HOLD_BOUND;
    drain_cycles = int'($ceil((DRAIN_START - real'(release_bound)) / DRAIN_SLOPE));

    if (family != "packet" && family != "stall") begin
      $display("PROBE FAIL: unknown case family %s", family);
      $finish;
    end
    if (pairs_first < 0 || VIEW_PAIRS - pairs_last < LEAST_AFTER || length_first < 1 || start_first < 0
        || phase_offset < 0) begin
      $display("PROBE FAIL: case range out of bounds");
      $finish;
    end
    if (dut.MULTIPLIERS != MULTIPLIERS) begin
      $display("PROBE FAIL: the design has %0d multipliers and the bench %0d", dut.MULTIPLIERS, MULTIPLIERS);
      $finish;
    end
    if (packet_family) begin
      $display("PROBE packet cases at %0d multipliers: packet after %0d to %0d pairs, latency bound %0d, rate bound %0.3f",
               MULTIPLIERS, pairs_first, pairs_last, release_bound, RATE_BOUND);
    end
    else begin
      $display("PROBE stall cases at %0d multipliers: stalls of %0d to %0d cycles from cycle %0d to %0d of the first result, latency bound %0.1f - %0.3f x cycles after the rise, at least %0d and %0d from %0d cycles on, rate bound %0.3f",
               MULTIPLIERS, length_first, length_last, start_first, start_last, DRAIN_START, DRAIN_SLOPE,
               release_bound, release_bound, drain_cycles, RATE_BOUND);
    end
    $display("PROBE link phase: (3 pairs + 5 length + 3 start + %0d) mod 8, the first link edge of a view falling (phase + 0.5) / 8 core periods after a core edge",
             phase_offset);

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

    // One view a case. A view marker's update waits for every earlier result,
    // so each view starts with the pipeline empty.
    if (packet_family) begin
      for (int pairs = pairs_first; pairs <= pairs_last && !watchdog; pairs++) begin
        pairs_before = pairs;
        run_case();
      end
    end
    else begin
      for (int length = length_first; length <= length_last && !watchdog; length++) begin
        for (int start = start_first; start <= start_last && !watchdog; start++) begin
          stall_length = length;
          stall_start  = start;
          run_case();
        end
      end
    end

    $display("PROBE END: %0d cases, %0d failed%s", cases_run, cases_failed, watchdog ? ", stopped by the watchdog" : "");
    $finish;
  end

endmodule
