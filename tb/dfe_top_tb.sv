// ============================================================================
// dfe_top_tb.sv : self-checking top-level testbench of dfe_top
// ============================================================================

module dfe_top_tb #(
  parameter int MULTIPLIERS = 6
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int  STIMULUS_DEPTH   = 65536;
  localparam int  EXPECTED_DEPTH   = 65536;
  localparam int  SEGMENT_DEPTH    = 256;
  localparam int  STATE_LIMIT      = 4096;
  localparam int  LATENCY_BOUND    = 46;
  localparam int  WATCHDOG_CYCLES  = 5000;
  localparam int  QUIET_CYCLES     = 600;
  localparam int  ERROR_LIMIT      = 20;
  localparam int  RESET_CYCLES     = 16;
  localparam int  MAX_CORE_CYCLES  = 1000000;
  localparam real LINK_PERIOD_NS   = 10.416;
  localparam real LINK_PHASE_NS    = 1.414;
  localparam real LINK_PHASE_STEP  = 0.708;

  // A partition takes a pair every PAIR_INTERVAL cycles, and the bound is
  // four partitions' rate at 118 MHz in whole M pairs/s: 67 at 7 cycles
  // (67.4), 94 at 5 (94.4).
  localparam int  PRODUCTS         = 40;
  localparam int  PAIR_INTERVAL    = (PRODUCTS + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam real MIN_MPAIRS       = real'(4 * 118 / PAIR_INTERVAL);

  // in_ready must be low after this many clk_link edges of either reset pin
  localparam int  LINK_RESET_EDGES = 2;

  // Once the FIFO reset has ended, in_ready may fall only when the 16-word
  // FIFO can be full, that is after 16 transfers since the reset.
  localparam int  FIFO_DEPTH       = 16;

  // A pair is released at most 12 pair intervals and 4 core cycles after the
  // transfer of its releasing word while out_ready is high and no marker or
  // packet is being handled. At that transfer the FIFO holds at most 16
  // words, the releasing word last and the pair at most four places before
  // it, so at most 12 pairs are released up to and including it. In the
  // worst case all go to one partition, and the releasing word needs 4
  // cycles to reach the dealer (specification, section 9). Two cycles cover
  // the count of edges between the clocks, which gives 90 cycles at 7 a pair.
  // A released pair is output after rst_link_n alone (specification,
  // section 10.2), so every result within this bound of the reset must come.
  localparam int  RELEASE_BOUND    = 12 * PAIR_INTERVAL + 4 + 2;

  // The bound holds only if no control word is among the 16 words up to the
  // releasing one, no marker or packet CRC word was transferred in the 400
  // core cycles before it (a 300-cycle update or a packet drain and write
  // after its own release), and out_ready was high from 400 cycles before
  // the transfer to the end of the bound, so that a backlog has drained.
  localparam int  CONTROL_QUIET    = 400;
  localparam int  STALL_QUIET      = 400;

  // Under the same conditions a released pair reaches the output register at
  // most 42 cycles after its release (specification, section 9) and leaves
  // it at the next edge, so a result whose releasing word was transferred
  // this many cycles before rst_core_n fell must have left before the reset.
  localparam int  OUTPUT_BOUND     = RELEASE_BOUND + 42 + 1;

  // The specification gives no edge count for out_valid, so the two
  // synchronizer stages, the SRAM-enable stage and one register are allowed.
  localparam int  CORE_RESET_EDGES = 4;

  localparam logic [3:0] OP_SEND       = 4'd0;
  localparam logic [3:0] OP_LINK_RESET = 4'd1;
  localparam logic [3:0] OP_CORE_RESET = 4'd2;
  localparam logic [3:0] OP_WAIT_COUNT = 4'd3;
  localparam logic [3:0] OP_READY_MODE = 4'd4;
  localparam logic [3:0] OP_WAIT_DRAIN = 4'd5;
  localparam logic [3:0] OP_MARK       = 4'd6;
  localparam logic [3:0] OP_END        = 4'd15;

  localparam logic [3:0] EXP_RESULT    = 4'd0;
  localparam logic [3:0] EXP_SEGMENT   = 4'd1;
  localparam logic [3:0] EXP_END       = 4'd15;

  // Unwritten entries read as an unknown opcode, so a file without END fails
  localparam logic [63:0] EMPTY_ENTRY  = 64'hE000_0000_0000_0000;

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
  // Run settings
  // ==========================================================================

  string test_name;
  string case_folder;
  int    seed;
  real   core_period_ns;
  real   link_phase_ns;

  // ==========================================================================
  // Case tables
  // ==========================================================================

  logic [63:0] stimulus [STIMULUS_DEPTH];
  logic [63:0] expected [EXPECTED_DEPTH];

  int          result_count;
  logic [31:0] result_word    [EXPECTED_DEPTH];
  int          result_release [EXPECTED_DEPTH];
  bit          result_flagged [EXPECTED_DEPTH];
  int          result_entry   [EXPECTED_DEPTH];

  int          segment_count;
  int          segment_first  [SEGMENT_DEPTH];
  int          segment_size   [SEGMENT_DEPTH];

  int          send_count;
  int          send_entry     [STIMULUS_DEPTH];
  int          send_edge      [STIMULUS_DEPTH];
  bit          send_control   [STIMULUS_DEPTH];
  bit          send_slow      [STIMULUS_DEPTH];

  // ==========================================================================
  // Run state
  // ==========================================================================

  int  errors;
  bit  finished;
  bit  case_failed;
  int  core_edge;
  int  idle_cycles;
  bit  progress;
  bit  timed_wait;
  bit  monitor_on;
  bit  link_aligned;
  int  operation_index;
  int  sends_done;

  int  current_segment;
  bit  segment_started [SEGMENT_DEPTH];
  bit  segment_closed  [SEGMENT_DEPTH];
  int  segment_received [SEGMENT_DEPTH];
  int  segment_first_send [SEGMENT_DEPTH];
  int  segment_required [SEGMENT_DEPTH];
  int  required_release [SEGMENT_DEPTH];
  int  required_lead    [SEGMENT_DEPTH];

  // Candidate positions (segment, results taken in it) after the last word
  int  state_segment  [$];
  int  state_position [$];

  int  received_total;
  int  ambiguous_words;
  int  first_valid_edge;
  bit  valid_seen;
  bit  hold_pending;
  logic [31:0] held_data;

  int  latency_checked;
  int  latency_max;

  bit  window_start_pending;
  bit  window_end_pending;
  bit  window_open;
  bit  window_done;
  int  window_start_edge;
  int  window_end_edge;
  int  window_results;

  int  ready_percent;
  int  ready_hold;
  logic [31:0] ready_random;

  int  core_reset_edges;
  int  link_reset_edges;
  bit  fifo_open;
  int  reset_transfers;

  // Runs of core edges with out_ready low, first and last edge
  int  stall_first [$];
  int  stall_last  [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (window_open || window_start_pending || window_end_pending) begin
      errors++;
      $display("BENCH FAIL: test %s: throughput window was opened and never closed", test_name);
    end
    if (window_done) begin
      if (window_end_edge > window_start_edge) begin
        real mpairs;
        mpairs = window_results * (1000.0 / core_period_ns) / (window_end_edge - window_start_edge);
        $display("FIGURE mpairs_per_s %0.2f", mpairs);
        $display("throughput window: %0d results in %0d core cycles", window_results, window_end_edge - window_start_edge);
        if (mpairs < MIN_MPAIRS) begin
          errors++;
          $display("BENCH FAIL: test %s: throughput %0.2f M pairs/s is below %0.1f", test_name, mpairs, MIN_MPAIRS);
        end
      end
      else begin
        errors++;
        $display("BENCH FAIL: test %s: throughput window is empty", test_name);
      end
    end
    if (latency_checked > 0) begin
      $display("FIGURE max_latency_cycles %0d", latency_max);
      $display("latency checked on %0d results, bound %0d core cycles", latency_checked, LATENCY_BOUND);
    end
    $display("FIGURE cycles %0d", core_edge);
    if (segment_count > 1) begin
      for (int s = 0; s < segment_count; s++) begin
        $display("segment %0d: at least %0d of %0d results received", s, segment_received[s], segment_size[s]);
      end
    end
    $display("received %0d results, %0d expected in %0d segments, %0d with ambiguous segment attribution",
             received_total, result_count, segment_count, ambiguous_words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: test %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: test %s: %s (at %0.3f ns, core cycle %0d)", test_name, message, $realtime, core_edge);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endfunction

  function automatic void case_error(string message);
    $display("BENCH FAIL: test %s: case files: %s", test_name, message);
    case_failed = 1;
  endfunction

  function automatic string operation_name(logic [3:0] code);
    case (code)
      OP_SEND:       return "SEND";
      OP_LINK_RESET: return "LINK_RESET";
      OP_CORE_RESET: return "CORE_RESET";
      OP_WAIT_COUNT: return "WAIT_COUNT";
      OP_READY_MODE: return "READY_MODE";
      OP_WAIT_DRAIN: return "WAIT_DRAIN";
      OP_MARK:       return "MARK";
      OP_END:        return "END";
      default:       return "unknown";
    endcase
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic void read_table(string path, bit is_stimulus);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      case_error($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    if (is_stimulus) begin
      for (int i = 0; i < STIMULUS_DEPTH; i++) begin
        stimulus[i] = EMPTY_ENTRY;
      end
      $readmemh(path, stimulus);
    end
    else begin
      for (int i = 0; i < EXPECTED_DEPTH; i++) begin
        expected[i] = EMPTY_ENTRY;
      end
      $readmemh(path, expected);
    end
  endfunction

  function automatic void parse_expected();
    int  declared;
    bit  ended;
    logic [63:0] entry;

    result_count = 0;
    segment_count = 0;
    declared = 0;
    ended = 0;
    for (int i = 0; i < EXPECTED_DEPTH && !ended; i++) begin
      entry = expected[i];
      if ($isunknown(entry)) begin
        case_error($sformatf("expected entry %0d is not hexadecimal", i));
        return;
      end
      case (entry[63:60])
        EXP_RESULT: begin
          if (segment_count == 0) begin
            case_error("expected file does not start with SEGMENT");
            return;
          end
          result_word[result_count] = entry[31:0];
          result_release[result_count] = int'(entry[51:32]);
          result_flagged[result_count] = entry[52];
          result_entry[result_count] = i;
          result_count++;
          segment_size[segment_count - 1]++;
        end
        EXP_SEGMENT, EXP_END: begin
          if (segment_count > 0 && segment_size[segment_count - 1] != declared) begin
            case_error($sformatf("segment %0d declares %0d results and holds %0d",
                                 segment_count - 1, declared, segment_size[segment_count - 1]));
            return;
          end
          if (entry[63:60] == EXP_END) begin
            ended = 1;
          end
          else begin
            if (segment_count == SEGMENT_DEPTH) begin
              case_error("too many segments");
              return;
            end
            declared = int'(entry[31:0]);
            segment_first[segment_count] = result_count;
            segment_size[segment_count] = 0;
            segment_count++;
          end
        end
        default: begin
          case_error($sformatf("expected entry %0d has unknown code %0h", i, entry[63:60]));
          return;
        end
      endcase
    end
    if (!ended) begin
      case_error("expected file has no END entry");
      return;
    end
    if (segment_count == 0) begin
      case_error("expected file has no SEGMENT entry");
      return;
    end
  endfunction

  function automatic void parse_stimulus();
    int  resets;
    int  segment;
    bit  ended;
    logic [63:0] entry;

    send_count = 0;
    resets = 0;
    segment = 0;
    ended = 0;
    for (int i = 0; i < STIMULUS_DEPTH && !ended; i++) begin
      entry = stimulus[i];
      if ($isunknown(entry)) begin
        case_error($sformatf("stimulus entry %0d is not hexadecimal", i));
        return;
      end
      case (entry[63:60])
        OP_SEND: begin
          send_entry[send_count] = i;
          send_edge[send_count] = -1;
          send_control[send_count] = entry[11];
          send_slow[send_count] = entry[11] && (entry[10:8] == 3'd0 || entry[10:8] == 3'd3);
          send_count++;
        end
        OP_LINK_RESET, OP_CORE_RESET: begin
          if (entry[15:0] < 8) begin
            $display("note: stimulus entry %0d holds a reset for %0d cycles, below the specification's 8", i, entry[15:0]);
          end
          resets++;
          segment++;
        end
        OP_WAIT_COUNT: begin
          if (segment < segment_count && entry[31:0] > segment_size[segment]) begin
            case_error($sformatf("stimulus entry %0d waits for %0d results, segment %0d has %0d",
                                 i, entry[31:0], segment, segment_size[segment]));
            return;
          end
        end
        OP_WAIT_DRAIN: begin
          if (entry[31:0] > MAX_CORE_CYCLES) begin
            case_error($sformatf("stimulus entry %0d waits %0d cycles", i, entry[31:0]));
            return;
          end
        end
        OP_READY_MODE, OP_MARK: begin
        end
        OP_END: begin
          ended = 1;
        end
        default: begin
          case_error($sformatf("stimulus entry %0d has unknown code %0h", i, entry[63:60]));
          return;
        end
      endcase
    end
    if (!ended) begin
      case_error("stimulus file has no END entry");
      return;
    end
    if (resets + 1 != segment_count) begin
      case_error($sformatf("%0d reset operations need %0d segments, the expected file has %0d",
                           resets, resets + 1, segment_count));
      return;
    end
    for (int i = 0; i < result_count; i++) begin
      if (result_release[i] >= send_count) begin
        case_error($sformatf("expected entry %0d names SEND %0d of %0d", result_entry[i], result_release[i], send_count));
        return;
      end
    end
  endfunction

  // ==========================================================================
  // Result matching
  // ==========================================================================

  // Results follow input order, so the words received form an in-order prefix
  // of each interrupted segment followed by the next. Every split that fits
  // the words so far is kept, because values can repeat across a reset.

  function automatic bit segment_live(int segment);
    return segment_started[segment] && !segment_closed[segment];
  endfunction

  // A word of a later segment ends every segment before it, which must by
  // then hold the results that a link reset may not lose.
  function automatic bit prefix_kept(int segment, int position, int later);
    if (position < segment_required[segment]) begin
      return 0;
    end
    for (int skipped = segment + 1; skipped < later; skipped++) begin
      if (segment_required[skipped] > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit stalled_between(int first, int last);
    foreach (stall_first[k]) begin
      if (stall_first[k] <= last && stall_last[k] >= first) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // True when the release of the pair that SEND index releases is bounded,
  // with out_ready high up to the core edge ready_until
  function automatic bit release_bounded(int segment, int index, int ready_until);
    int oldest;
    oldest = index - FIFO_DEPTH + 1;
    if (oldest < segment_first_send[segment]) begin
      oldest = segment_first_send[segment];
    end
    for (int j = oldest; j <= index; j++) begin
      if (send_control[j]) begin
        return 0;
      end
    end
    for (int j = segment_first_send[segment]; j < index; j++) begin
      if (send_slow[j] && send_edge[j] + CONTROL_QUIET > send_edge[index]) begin
        return 0;
      end
    end
    return !stalled_between(send_edge[index] - STALL_QUIET, ready_until);
  endfunction

  // Results of the interrupted segment that a reset falling now may not lose:
  // those released before a link reset, and those output before a core reset
  function automatic void require_released(int segment, int fall_edge, bit core);
    int index;
    int bound;
    bound = core ? OUTPUT_BOUND : RELEASE_BOUND;
    segment_required[segment] = 0;
    for (int i = 0; i < segment_size[segment]; i++) begin
      index = result_release[segment_first[segment] + i];
      if (send_edge[index] >= 0 && fall_edge - send_edge[index] >= bound
          && release_bounded(segment, index, core ? fall_edge : send_edge[index] + RELEASE_BOUND)) begin
        segment_required[segment] = i + 1;
        required_release[segment] = index;
        required_lead[segment] = fall_edge - send_edge[index];
      end
    end
    $display("%s reset at core cycle %0d: segment %0d must keep at least %0d of its %0d results",
             core ? "core" : "link", fall_edge, segment, segment_required[segment], segment_size[segment]);
  endfunction

  // Largest count of results that the words so far can have taken in segment
  function automatic int segment_best(int segment);
    int count;
    count = 0;
    foreach (state_segment[k]) begin
      if (state_segment[k] == segment && state_position[k] > count) begin
        count = state_position[k];
      end
    end
    return count;
  endfunction

  function automatic void report_lost(int segment, int position);
    int last;
    last = segment_first[segment] + segment_required[segment] - 1;
    fail($sformatf("segment %0d ended after %0d results, but results up to %0d (expected entry %0d, 0x%08h, released by SEND %0d, transferred %0d core cycles before the reset pin fell) must arrive",
                   segment, position, segment_required[segment] - 1, result_entry[last], result_word[last],
                   required_release[segment], required_lead[segment]));
  endfunction

  function automatic int current_received();
    int count;
    count = 0;
    foreach (state_segment[k]) begin
      if (state_segment[k] == current_segment && state_position[k] > count) begin
        count = state_position[k];
      end
    end
    return count;
  endfunction

  function automatic bit final_segment_complete();
    int last;
    last = segment_count - 1;
    if (segment_size[last] == 0) begin
      return 1;
    end
    foreach (state_segment[k]) begin
      if (state_segment[k] == last && state_position[k] == segment_size[last]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_result(int index, int load_edge);
    int send_index;
    int latency;
    send_index = result_release[index];
    if (send_edge[send_index] < 0) begin
      fail($sformatf("result %0d (expected entry %0d, 0x%08h) left before SEND %0d (stimulus entry %0d) was transferred",
                     index, result_entry[index], result_word[index], send_index, send_entry[send_index]));
      return;
    end
    if (result_flagged[index]) begin
      latency = load_edge - send_edge[send_index];
      latency_checked++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_BOUND) begin
        fail($sformatf("result %0d (expected entry %0d) took %0d core cycles from SEND %0d (stimulus entry %0d), bound %0d",
                       index, result_entry[index], latency, send_index, send_entry[send_index], LATENCY_BOUND));
      end
    end
  endfunction

  function automatic void take_word(logic [31:0] word, int load_edge);
    int  next_segment[$];
    int  next_position[$];
    bit  seen[int];
    int  best;
    int  segment;
    int  position;
    int  first;
    int  skip;
    int  key;
    string alternative;
    int  refused;

    received_total++;
    refused = -1;
    foreach (state_segment[k]) begin
      segment = state_segment[k];
      position = state_position[k];
      if (segment_live(segment) && position < segment_size[segment]
          && result_word[segment_first[segment] + position] == word) begin
        key = (segment << 20) | (position + 1);
        if (!seen.exists(key)) begin
          seen[key] = 1;
          next_segment.push_back(segment);
          next_position.push_back(position + 1);
        end
      end
      for (int later = segment + 1; later <= current_segment; later++) begin
        if (segment_live(later) && segment_size[later] > 0 && result_word[segment_first[later]] == word
            && !prefix_kept(segment, position, later)) begin
          refused = k;
        end
        else if (segment_live(later) && segment_size[later] > 0 && result_word[segment_first[later]] == word) begin
          key = (later << 20) | 1;
          if (!seen.exists(key)) begin
            seen[key] = 1;
            next_segment.push_back(later);
            next_position.push_back(1);
          end
        end
      end
    end

    if (next_segment.size() == 0 && refused >= 0) begin
      report_lost(state_segment[refused], state_position[refused]);

      // Resume in the later segment after its first result
      for (int later = state_segment[refused] + 1; later <= current_segment; later++) begin
        if (segment_live(later) && segment_size[later] > 0 && result_word[segment_first[later]] == word) begin
          next_segment.push_back(later);
          next_position.push_back(1);
          break;
        end
      end
      state_segment = next_segment;
      state_position = next_position;
      return;
    end
    else if (next_segment.size() == 0) begin
      best = 0;
      foreach (state_segment[k]) begin
        if (state_segment[k] > state_segment[best]
            || (state_segment[k] == state_segment[best] && state_position[k] > state_position[best])) begin
          best = k;
        end
      end
      segment = state_segment[best];
      position = state_position[best];
      first = segment_first[segment];
      skip = 0;
      for (int ahead = 1; ahead <= 16 && position + ahead < segment_size[segment] && skip == 0; ahead++) begin
        if (result_word[first + position + ahead] == word) begin
          skip = ahead;
        end
      end
      if (position >= segment_size[segment]) begin
        fail($sformatf("word %0d: 0x%08h arrived after all %0d results of segment %0d",
                       received_total - 1, word, segment_size[segment], segment));
        return;
      end
      alternative = "";
      if (segment < current_segment && segment_live(current_segment) && segment_size[current_segment] > 0) begin
        alternative = $sformatf(" (or 0x%08h, result 0 of segment %0d, expected entry %0d)", result_word[segment_first[current_segment]],
                                current_segment, result_entry[segment_first[current_segment]]);
      end
      fail($sformatf("word %0d: segment %0d result %0d (result %0d, expected entry %0d, released by SEND %0d): expected 0x%08h%s, got 0x%08h",
                     received_total - 1, segment, position, first + position, result_entry[first + position],
                     result_release[first + position], result_word[first + position], alternative, word));

      // Resume after a lost result, or as if the word had been the expected one
      state_segment.delete();
      state_position.delete();
      state_segment.push_back(segment);
      if (skip > 0) begin
        $display("word %0d equals result %0d, so %0d results were lost", received_total - 1, first + position + skip, skip);
        state_position.push_back(position + skip + 1);
      end
      else begin
        state_position.push_back(position + 1);
      end
      return;
    end
    else if (next_segment.size() == 1) begin
      check_result(segment_first[next_segment[0]] + next_position[0] - 1, load_edge);
      segment_received[next_segment[0]] = next_position[0];
    end
    else begin
      ambiguous_words++;
      if (next_segment.size() > STATE_LIMIT) begin
        fail("segment attribution is ambiguous beyond the bench's limit");
      end
    end
    state_segment = next_segment;
    state_position = next_position;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic drive_core_clock();
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  endtask

  task automatic drive_link_clock();
    clk_link = 1'b0;
    #(link_phase_ns);
    forever begin
      clk_link = 1'b1;
      #(LINK_PERIOD_NS / 2.0);
      clk_link = 1'b0;
      #(LINK_PERIOD_NS / 2.0);
    end
  endtask

  // ==========================================================================
  // Core-side monitor, out_ready and watchdog
  // ==========================================================================

  always @(posedge clk_core) begin
    core_edge++;

    // out_valid low in core reset
    if (core_reset_edges >= CORE_RESET_EDGES) begin
      assert (out_valid === 1'b0)
        else fail($sformatf("out_valid is %b with rst_core_n low for %0d clk_core edges", out_valid, core_reset_edges));
    end

    // out_data held while stalled
    if (hold_pending && rst_core_n === 1'b1) begin
      assert (out_valid === 1'b1 && out_data === held_data)
        else fail($sformatf("output changed while stalled: out_valid %b, out_data 0x%08h, held 0x%08h", out_valid, out_data, held_data));
    end

    // Known outputs after reset
    if (monitor_on && rst_core_n === 1'b1) begin
      assert (!$isunknown(out_valid))
        else fail("out_valid is unknown");
      if (out_valid === 1'b1) begin
        assert (!$isunknown(out_data))
          else fail("out_data is unknown while out_valid is high");
      end
    end

    // Output words
    if (out_valid !== 1'b1) begin
      valid_seen = 0;
    end
    else if (monitor_on && !valid_seen) begin
      first_valid_edge = core_edge - 1;
      valid_seen = 1;
    end
    if (monitor_on && out_valid === 1'b1 && out_ready === 1'b1) begin
      take_word(out_data, first_valid_edge);
      valid_seen = 0;
      progress = 1;
      if (window_open) begin
        window_results++;
      end
    end
    hold_pending = monitor_on && rst_core_n === 1'b1 && out_valid === 1'b1 && out_ready !== 1'b1;
    if (out_ready !== 1'b1) begin
      if (stall_last.size() > 0 && stall_last[$] == core_edge - 1) begin
        stall_last[$] = core_edge;
      end
      else begin
        stall_first.push_back(core_edge);
        stall_last.push_back(core_edge);
      end
    end
    held_data = out_data;

    if (rst_core_n === 1'b1) begin
      core_reset_edges = 0;
    end
    else begin
      core_reset_edges++;
    end

    // out_ready pattern
    ready_random = ready_random ^ (ready_random << 13);
    ready_random = ready_random ^ (ready_random >> 17);
    ready_random = ready_random ^ (ready_random << 5);
    if (ready_hold > 0) begin
      out_ready <= 1'b0;
      ready_hold--;
    end
    else begin
      out_ready <= (ready_random % 100) < ready_percent;
    end

    // Watchdog
    if (progress || timed_wait) begin
      idle_cycles = 0;
    end
    else begin
      idle_cycles++;
    end
    progress = 0;
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no progress for %0d core cycles at stimulus entry %0d (%s), segment %0d with %0d results, in_valid %b in_ready %b out_valid %b out_ready %b",
                     WATCHDOG_CYCLES, operation_index, operation_name(stimulus[operation_index][63:60]),
                     current_segment, current_received(), in_valid, in_ready, out_valid, out_ready));
      finish_run();
    end
    if (core_edge > MAX_CORE_CYCLES) begin
      fail($sformatf("run exceeds %0d core cycles", MAX_CORE_CYCLES));
      finish_run();
    end
  end

  // ==========================================================================
  // Link-side monitor
  // ==========================================================================

  always @(posedge clk_link) begin
    if (link_reset_edges >= LINK_RESET_EDGES) begin
      assert (in_ready === 1'b0)
        else fail($sformatf("in_ready is %b %0d clk_link edges after a reset pin fell (rst_link_n %b, rst_core_n %b)",
                            in_ready, link_reset_edges, rst_link_n, rst_core_n));
    end
    if (monitor_on && rst_link_n === 1'b1 && rst_core_n === 1'b1) begin
      assert (!$isunknown(in_ready))
        else fail("in_ready is unknown");
    end

    // The FIFO reset ends when in_ready first rises with both pins high
    if (rst_link_n === 1'b1 && rst_core_n === 1'b1) begin
      if (fifo_open && monitor_on) begin
        assert (in_ready === 1'b1 || reset_transfers >= FIFO_DEPTH)
          else fail($sformatf("in_ready fell after %0d transfers since the last reset, the FIFO holds %0d words",
                              reset_transfers, FIFO_DEPTH));
      end
      if (in_ready === 1'b1) begin
        fifo_open = 1;
      end
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        reset_transfers++;
      end
    end
    else begin
      fifo_open = 0;
      reset_transfers = 0;
    end

    if (rst_link_n === 1'b1 && rst_core_n === 1'b1) begin
      link_reset_edges = 0;
    end
    else begin
      link_reset_edges++;
    end
  end

  // ==========================================================================
  // Stimulus operations
  // ==========================================================================

  // Inputs change a quarter period after an edge and never on it. A delayed
  // assignment that a waiting process makes at an edge can reach the design's
  // registers at that same edge in some simulators.

  task automatic next_link_slot();
    @(posedge clk_link);
    #(LINK_PERIOD_NS / 4.0);
  endtask

  task automatic next_core_slot();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
  endtask

  task automatic align_link();
    if (!link_aligned) begin
      next_link_slot();
      link_aligned = 1;
    end
  endtask

  task automatic start_segment();
    current_segment++;
    segment_started[current_segment] = 0;
    segment_closed[current_segment] = 0;
    segment_first_send[current_segment] = sends_done;
  endtask

  task automatic send_word(logic [63:0] entry, logic [63:0] next_entry);
    int gap;
    gap = int'(entry[59:52]);
    align_link();
    if (gap > 0) begin
      in_valid = 1'b0;
      timed_wait = 1;
      repeat (gap) next_link_slot();
      timed_wait = 0;
    end
    in_valid = 1'b1;
    in_data = entry[51:0];
    do begin
      @(posedge clk_link);
    end while (in_ready !== 1'b1);

    // Transfer bookkeeping
    send_edge[sends_done] = core_edge;
    sends_done++;
    segment_started[current_segment] = 1;
    if (window_start_pending) begin
      window_start_pending = 0;
      window_start_edge = core_edge;
      window_results = 0;
      window_open = 1;
    end
    if (window_end_pending) begin
      window_end_pending = 0;
      window_end_edge = core_edge;
      window_open = 0;
      window_done = 1;
    end

    // Back-to-back words keep in_valid high
    #(LINK_PERIOD_NS / 4.0);
    if (next_entry[63:60] != OP_SEND || next_entry[59:52] != 0) begin
      in_valid = 1'b0;
    end
  endtask

  task automatic link_reset(int cycles);
    start_segment();
    align_link();
    in_valid = 1'b0;
    rst_link_n = 1'b0;
    require_released(current_segment - 1, core_edge, 0);
    timed_wait = 1;
    repeat (cycles) next_link_slot();
    rst_link_n = 1'b1;
    timed_wait = 0;
  endtask

  task automatic core_reset(int cycles);
    start_segment();
    next_core_slot();
    link_aligned = 0;
    in_valid = 1'b0;
    rst_core_n = 1'b0;
    require_released(current_segment - 1, core_edge, 1);
    timed_wait = 1;
    repeat (cycles) next_core_slot();
    rst_core_n = 1'b1;
    timed_wait = 0;
    if (segment_best(current_segment - 1) < segment_required[current_segment - 1]) begin
      report_lost(current_segment - 1, segment_best(current_segment - 1));
    end

    // A core reset loses every result still in flight, also those that an
    // earlier link reset had to keep
    for (int s = 0; s < current_segment; s++) begin
      segment_closed[s] = 1;
      segment_required[s] = 0;
    end
  endtask

  task automatic run_stimulus();
    logic [63:0] entry;
    bit          ended;
    ended = 0;
    operation_index = 0;
    while (!ended) begin
      entry = stimulus[operation_index];
      case (entry[63:60])
        OP_SEND: begin
          send_word(entry, stimulus[operation_index + 1]);
        end
        OP_LINK_RESET: begin
          link_reset(int'(entry[15:0]));
        end
        OP_CORE_RESET: begin
          core_reset(int'(entry[15:0]));
        end
        OP_WAIT_COUNT: begin
          while (current_received() < int'(entry[31:0])) begin
            @(posedge clk_core);
            link_aligned = 0;
          end
        end
        OP_READY_MODE: begin
          ready_percent = int'(entry[7:0]);
          ready_hold = int'(entry[15:8]);
        end
        OP_WAIT_DRAIN: begin
          while (current_received() < segment_size[current_segment]) begin
            @(posedge clk_core);
            link_aligned = 0;
          end
          timed_wait = 1;
          repeat (int'(entry[31:0])) @(posedge clk_core);
          timed_wait = 0;
          link_aligned = 0;
        end
        OP_MARK: begin
          if (entry[31:0] == 1) begin
            window_start_pending = 1;
          end
          if (entry[31:0] == 2) begin
            window_end_pending = 1;
          end
        end
        default: begin
          ended = 1;
        end
      endcase
      progress = 1;
      if (!ended) begin
        operation_index++;
      end
    end

    in_valid = 1'b0;

    // A window whose end label has no SEND after it closes here
    if (window_end_pending && window_open) begin
      window_end_pending = 0;
      window_end_edge = core_edge;
      window_open = 0;
      window_done = 1;
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  function automatic void load_case();
    // Run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      case_error("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.474;
    end

    // Each seed also shifts the link clock against the core clock. The step
    // is an even number of picoseconds, so no link edge meets a core edge at
    // the default period.
    link_phase_ns = LINK_PHASE_NS + LINK_PHASE_STEP * ((((seed - 1) % 13) + 13) % 13);
    ready_random = 32'(seed) * 32'h9E37_79B9 ^ 32'h6A09_E667;
    if (ready_random == 0) begin
      ready_random = 32'h1;
    end
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_link %0.3f ns from %0.3f ns, %0d multipliers, pair interval %0d",
             test_name, seed, core_period_ns, LINK_PERIOD_NS, link_phase_ns, MULTIPLIERS, PAIR_INTERVAL);

    // Case files
    read_table({case_folder, "/", test_name, ".stim.hex"}, 1);
    if (!case_failed) begin
      read_table({case_folder, "/", test_name, ".exp.hex"}, 0);
    end
    if (!case_failed) begin
      parse_expected();
    end
    if (!case_failed) begin
      parse_stimulus();
    end
    if (case_failed) begin
      return;
    end
    $display("%0d SEND entries, %0d results in %0d segments", send_count, result_count, segment_count);
  endfunction

  task automatic run_test();
    int best;
    load_case();
    if (case_failed) begin
      $finish;
      return;
    end

    fork
      drive_core_clock();
      drive_link_clock();
    join_none

    // Reset both domains
    #1.0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    fork
      repeat (RESET_CYCLES) @(posedge clk_core);
      repeat (RESET_CYCLES) @(posedge clk_link);
    join
    next_core_slot();
    rst_core_n = 1'b1;
    monitor_on = 1;
    next_link_slot();
    rst_link_n = 1'b1;
    link_aligned = 1;

    run_stimulus();

    // Remaining results, then a quiet spell in which nothing may arrive
    while (!final_segment_complete()) begin
      @(posedge clk_core);
    end
    if (segment_size[segment_count - 1] == 0) begin
      best = -1;
      foreach (state_segment[k]) begin
        if (state_position[k] >= segment_required[state_segment[k]]) begin
          best = k;
        end
      end
      if (best < 0) begin
        report_lost(state_segment[0], state_position[0]);
      end
    end
    if (segment_size[segment_count - 1] > 0) begin
      state_segment.delete();
      state_position.delete();
      state_segment.push_back(segment_count - 1);
      state_position.push_back(segment_size[segment_count - 1]);
    end
    ready_percent = 100;
    ready_hold = 0;
    timed_wait = 1;
    repeat (QUIET_CYCLES) @(posedge clk_core);
    finish_run();
  endtask

  initial begin
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    errors = 0;
    finished = 0;
    case_failed = 0;
    core_edge = 0;
    idle_cycles = 0;
    progress = 0;
    timed_wait = 0;
    monitor_on = 0;
    link_aligned = 0;
    operation_index = 0;
    sends_done = 0;
    current_segment = 0;
    for (int s = 0; s < SEGMENT_DEPTH; s++) begin
      segment_started[s] = 0;
      segment_closed[s] = 0;
      segment_received[s] = 0;
      segment_first_send[s] = 0;
      segment_required[s] = 0;
      required_release[s] = 0;
      required_lead[s] = 0;
    end
    state_segment.delete();
    state_position.delete();
    state_segment.push_back(0);
    state_position.push_back(0);
    received_total = 0;
    ambiguous_words = 0;
    first_valid_edge = 0;
    valid_seen = 0;
    hold_pending = 0;
    held_data = '0;
    latency_checked = 0;
    latency_max = 0;
    window_start_pending = 0;
    window_end_pending = 0;
    window_open = 0;
    window_done = 0;
    window_start_edge = 0;
    window_end_edge = 0;
    window_results = 0;
    ready_percent = 100;
    ready_hold = 0;
    core_reset_edges = 0;
    link_reset_edges = 0;
    fifo_open = 0;
    reset_transfers = 0;
    stall_first.delete();
    stall_last.delete();

    run_test();
  end

endmodule
