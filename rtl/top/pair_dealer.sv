// ============================================================================
// pair_dealer.sv : neighbour window, partition buses and drains
// ============================================================================

module pair_dealer #(
  parameter int PAIR_INTERVAL = 7,
  parameter bit PACKED_STREAM = 1'b0
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,

  input  logic             head_present,
  input  logic [51:0]      head_word,
  input  logic             fourth_present,
  input  logic [51:0]      fourth_word,
  output logic             read_pop,

  input  logic             control_pop,
  input  logic             marker_ready,
  output logic             run_enable,
  input  logic             flush,
  input  logic             packet_valid,
  input  logic [3:0]       packet_mask,
  input  logic [1:0]       packet_table,
  input  logic [10:0]      packet_start,
  input  logic [4:0]       packet_count,
  input  logic             packet_aligned,
  input  logic [31:0]      packet_word,
  output logic             packet_shift,
  output logic             packet_done,

  // Partitions 0 and 2, in that order
  output logic [1:0]       bus_valid,
  input  logic [1:0]       bus_ready,
  output logic [1:0][2:0]  bus_kind,
  output logic [1:0][51:0] bus_data,

  output logic             cross_valid1,
  output logic             cross_valid3,
  output logic [2:0]       cross_kind,
  output logic [51:0]      cross_data,
  input  logic             cross_ready1,
  input  logic             cross_ready3,
  input  logic [15:0]      estimate_data,

  output logic             west_sequence_valid,
  output logic             west_sequence_select,
  output logic [2:0]       east_sequence_code
);

  localparam logic [2:0] KIND_PAIR      = 3'd0;
  localparam logic [2:0] KIND_NEIGHBOUR = 3'd1;
  localparam logic [2:0] KIND_ABSENT    = 3'd2;
  localparam logic [2:0] KIND_WRITE     = 3'd3;
  localparam logic [2:0] KIND_MARKER    = 3'd4;
  localparam logic [2:0] KIND_ESTIMATE  = 3'd5;
  localparam logic [2:0] KIND_KERNEL    = 3'd7;

  localparam logic [2:0] SEQUENCE_IDLE       = 3'd0;
  localparam logic [2:0] SEQUENCE_WEST       = 3'd1;
  localparam logic [2:0] SEQUENCE_PARTITION1 = 3'd2;
  localparam logic [2:0] SEQUENCE_PARTITION3 = 3'd3;
  localparam logic [2:0] SEQUENCE_DRAIN      = 3'd4;
  localparam logic [2:0] SEQUENCE_VIEW       = 3'd5;
  localparam logic [2:0] SEQUENCE_INVALIDATE = 3'd6;
  localparam logic [2:0] SEQUENCE_PARTITION2 = 3'd7;

  localparam logic [1:0] MODE_RUN   = 2'd0;
  localparam logic [1:0] MODE_DRAIN = 2'd1;
  localparam logic [1:0] MODE_WRITE = 2'd2;
  localparam logic [1:0] MODE_VIEW  = 2'd3;

  // A pair beat is accepted one cycle after release in the west and two in
  // the east, so releases of one partition one pair interval apart meet its
  // pair interval exactly.
  localparam logic [2:0] PACE_RELOAD = 3'(PAIR_INTERVAL - 1);

  localparam logic [5:0] WEST_ESTIMATES = 6'd32;

  logic [1:0] mode;

  // ==========================================================================
  // Return lines from the east column
  // ==========================================================================

  // Code 01 returns a credit of partition 1 and code 10 one of partition 3.
  // Code 11 is an event, which by mode is a drain acknowledgement, an
  // estimate on estimate_data or the end of a view update.
  logic east_event;
  logic credit_return1;
  logic credit_return3;

  assign east_event     = cross_ready1 & cross_ready3;
  assign credit_return1 = cross_ready1 & ~cross_ready3;
  assign credit_return3 = cross_ready3 & ~cross_ready1;

  // ==========================================================================
  // Head word
  // ==========================================================================

  logic       head_pair;
  logic [1:0] head_partition;
  logic       last_column;
  logic       neighbour_match;
  logic [2:0] neighbour_kind;
  logic [6:0] next_column;

  assign head_pair       = head_present & ~head_word[11];
  assign head_partition  = head_word[10:9];
  assign last_column     = (head_word[5:0] == 6'd63);
  assign next_column     = {1'b0, head_word[5:0]} + 7'd1;
  assign neighbour_match = fourth_present
                         & ~fourth_word[11]
                         & (fourth_word[10:6] == head_word[10:6])
                         & ({1'b0, fourth_word[5:0]} == next_column);
  assign neighbour_kind  = (~last_column & neighbour_match) ? KIND_NEIGHBOUR : KIND_ABSENT;

  // ==========================================================================
  // Release decision
  // ==========================================================================

  logic [3:0] [2:0] pace;
  logic [3:0]       pace_free;
  logic [3:0]       path_free;
  logic [1:0]       credit1;
  logic [1:0]       credit3;
  logic             invalidate_pending;
  logic             deal_enable;
  logic             release_pair;
  logic [3:0]       release_to;
  logic             marker_issue;
  logic             drain_start;
  logic             invalidate_push;
  logic [1:0]       head_valid;
  logic [1:0]       tail_valid;
  logic             next_valid;

  for (genvar partition = 0; partition < 4; partition++) begin : g_pace_free
    assign pace_free[partition] = (pace[partition] == 3'd0);
  end

  assign path_free[0] = ~head_valid[0] & ~tail_valid[0];
  assign path_free[2] = ~head_valid[1] & ~tail_valid[1];
  assign path_free[1] = (credit1 == 2'd2) & ~next_valid;
  assign path_free[3] = (credit3 == 2'd2) & ~next_valid;

  assign deal_enable  = (mode == MODE_RUN) & ~packet_valid & ~invalidate_pending;
  assign run_enable   = (mode == MODE_RUN);
  assign release_pair = deal_enable
                      & head_pair
                      & (last_column | fourth_present)
                      & path_free[head_partition]
                      & pace_free[head_partition];

  for (genvar partition = 0; partition < 4; partition++) begin : g_release_to
    assign release_to[partition] = release_pair & (head_partition == 2'(partition));
  end

  assign marker_issue = deal_enable
                      & marker_ready
                      & ~tail_valid[0]
                      & ~tail_valid[1]
                      & (credit1 != 2'd0)
                      & (credit3 != 2'd0)
                      & ~next_valid;

  assign drain_start     = (mode == MODE_RUN) & packet_valid & ~invalidate_pending;
  assign invalidate_push = invalidate_pending;
  assign read_pop        = release_pair | marker_issue | control_pop;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pace <= '0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        if (release_to[partition]) begin
          pace[partition] <= PACE_RELOAD;
        end else if (!pace_free[partition]) begin
          pace[partition] <= pace[partition] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      invalidate_pending <= 1'b0;
    end else begin
      invalidate_pending <= flush;
    end
  end

  // ==========================================================================
  // Mode
  // ==========================================================================

  logic [4:0] write_index;
  logic [5:0] event_count;
  logic       write_issue;
  logic       write_last;
  logic       view_estimate;
  logic       view_end;
  logic       progress_clk;

  assign write_last    = (write_index == packet_count - 5'd1);
  assign packet_done   = write_issue & write_last;
  assign packet_shift  = write_issue;
  assign view_estimate = (mode == MODE_VIEW) & east_event & (event_count != WEST_ESTIMATES);
  assign view_end      = (mode == MODE_VIEW) & east_event & (event_count == WEST_ESTIMATES);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mode <= MODE_RUN;
    end else begin
      case (mode)
        MODE_RUN: begin
          if (drain_start) begin
            mode <= MODE_DRAIN;
          end else if (marker_issue) begin
            mode <= MODE_VIEW;
          end
        end
        MODE_DRAIN: begin
          if (east_event) begin
            mode <= MODE_WRITE;
          end
        end
        MODE_WRITE: begin
          if (packet_done) begin
            mode <= MODE_RUN;
          end
        end
        default: begin
          if (view_end) begin
            mode <= MODE_RUN;
          end
        end
      endcase
    end
  end

  // Gates of registers with a reset stay open in reset, so that the reset
  // acts at a clock edge from any start state
  dfe_clock_gate u_progress_gate (
    .clk         (clk_core),
    .enable      (drain_start | write_issue | marker_issue | view_estimate | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (progress_clk)
  );

  always_ff @(posedge progress_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_index <= 5'd0;
      event_count <= 6'd0;
    end else begin
      if (drain_start) begin
        write_index <= 5'd0;
      end else if (write_issue) begin
        write_index <= write_index + 5'd1;
      end
      if (marker_issue) begin
        event_count <= 6'd0;
      end else if (view_estimate) begin
        event_count <= event_count + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Packet writes
  // ==========================================================================

  logic        write_kernel;
  logic [8:0]  write_entry;
  logic [10:0] write_node;
  logic [3:0]  write_register;
  logic [11:0] write_address;
  logic [51:0] write_beat;
  logic        write_targets_ready;

  assign write_kernel   = (packet_table == 2'd3);
  assign write_entry    = packet_start[8:0] + 9'(write_index[4:1]);
  assign write_node     = packet_start + 11'(write_index);
  assign write_register = packet_start[3:0] + write_index[3:0];

  always_comb begin
    case (packet_table)
      2'd0:    write_address = {2'b00, write_entry, write_index[0]};
      2'd1:    write_address = {1'b0, write_node};
      default: write_address = {8'd0, write_register};
    endcase
  end

  assign write_beat = {2'b00, packet_table, 4'd0, write_address, packet_word};

  assign write_targets_ready = packet_aligned
                             & ~next_valid
                             & (write_kernel | ~packet_mask[0] | ~tail_valid[0])
                             & (write_kernel | ~packet_mask[2] | ~tail_valid[1])
                             & (write_kernel | ~packet_mask[1] | (credit1 != 2'd0))
                             & (write_kernel | ~packet_mask[3] | (credit3 != 2'd0));

  assign write_issue = (mode == MODE_WRITE) & write_targets_ready;

  // ==========================================================================
  // Marker, write and estimate beats
  // ==========================================================================

  // At most one a cycle, to every partition in single_to. The estimates for
  // partitions 0 and 2 arrive in a fixed order, event_count being {partition
  // 2, tile column half, tile row, layer}.
  logic        single_valid;
  logic [2:0]  single_kind;
  logic [51:0] single_data;
  logic [3:0]  single_to;
  logic [2:0]  estimate_tile;
  logic        estimate_layer;

  assign estimate_layer = event_count[0];
  assign estimate_tile  = {event_count[2:1], event_count[3]};

  always_comb begin
    single_valid = 1'b0;
    single_kind  = KIND_MARKER;
    single_data  = 52'd0;
    single_to    = 4'd0;
    if (marker_issue) begin
      single_valid = 1'b1;
      single_to    = 4'b1111;
    end else if (write_issue) begin
      single_valid = 1'b1;
      single_kind  = write_kernel ? KIND_KERNEL : KIND_WRITE;
      single_data  = write_beat;
      single_to    = write_kernel ? 4'b1010 : packet_mask;
    end else if (view_estimate) begin
      single_valid = 1'b1;
      single_kind  = KIND_ESTIMATE;
      single_data  = {32'd0, estimate_layer, estimate_tile, estimate_data};
      single_to    = event_count[4] ? 4'b0100 : 4'b0001;
    end
  end

  // ==========================================================================
  // West queues
  // ==========================================================================

  // Two beats a partition. The head drives the partition pins.
  logic [1:0] west_pair;
  logic [1:0] west_single;

  assign west_pair[0]   = release_to[0];
  assign west_pair[1]   = release_to[2];
  assign west_single[0] = single_valid & single_to[0];
  assign west_single[1] = single_valid & single_to[2];

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  for (genvar queue = 0; queue < 2; queue++) begin : g_west_queue
    logic        pop;
    logic        head_from_tail;
    logic        head_from_single;
    logic        tail_from_single;
    logic [2:0]  head_kind;
    logic [51:0] head_data;
    logic [2:0]  tail_kind;
    logic [51:0] tail_data;
    logic        head_clk;
    logic        tail_clk;

    assign pop              = head_valid[queue] & bus_ready[queue];
    assign head_from_tail   = pop & tail_valid[queue];
    assign head_from_single = west_single[queue] & (~head_valid[queue] | pop) & ~tail_valid[queue];
    assign tail_from_single = west_single[queue] & head_valid[queue] & (~pop | tail_valid[queue]);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        head_valid[queue] <= 1'b0;
        tail_valid[queue] <= 1'b0;
      end else begin
        head_valid[queue] <= west_pair[queue] | head_from_single | head_from_tail | (head_valid[queue] & ~pop);
        tail_valid[queue] <= west_pair[queue] | tail_from_single | (tail_valid[queue] & ~pop);
      end
    end

    dfe_clock_gate u_head_gate (
      .clk         (clk_core),
      .enable      (west_pair[queue] | head_from_single | head_from_tail),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (west_pair[queue]) begin
        head_kind <= KIND_PAIR;
        head_data <= head_word;
      end else if (head_from_tail) begin
        head_kind <= tail_kind;
        head_data <= tail_data;
      end else begin
        head_kind <= single_kind;
        head_data <= single_data;
      end
    end

    assign bus_kind[queue] = head_kind;
    assign bus_data[queue] = head_data;

    dfe_clock_gate u_tail_gate (
      .clk         (clk_core),
      .enable      (west_pair[queue] | tail_from_single),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      if (west_pair[queue]) begin
        tail_kind <= neighbour_kind;
        tail_data <= fourth_word;
      end else begin
        tail_kind <= single_kind;
        tail_data <= single_data;
      end
    end

    assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      west_single[queue] |-> !(head_valid[queue] && tail_valid[queue] && !pop));
  end

  assign bus_valid = head_valid;

  // ==========================================================================
  // Crossing bus
  // ==========================================================================

  // The launch register carries at most one beat a cycle to the east
  // column, which always has room for it. A pair's neighbour beat follows
  // from next_* in the cycle after the pair beat.
  logic        next_select3;
  logic [2:0]  next_kind;
  logic [51:0] next_data;
  logic        east_pair;
  logic        east_single;
  logic        launch_valid1;
  logic        launch_valid3;
  logic [2:0]  launch_kind;
  logic [51:0] launch_data;
  logic        launch_load;
  logic        launch_clk;
  logic        next_clk;

  assign east_pair   = release_to[1] | release_to[3];
  assign east_single = single_valid & (single_to[1] | single_to[3]);

  always_comb begin
    launch_valid1 = 1'b0;
    launch_valid3 = 1'b0;
    launch_kind   = single_kind;
    launch_data   = single_data;
    if (next_valid) begin
      launch_valid1 = ~next_select3;
      launch_valid3 = next_select3;
      launch_kind   = next_kind;
      launch_data   = next_data;
    end else if (east_pair) begin
      launch_valid1 = release_to[1];
      launch_valid3 = release_to[3];
      launch_kind   = KIND_PAIR;
      launch_data   = head_word;
    end else if (east_single) begin
      launch_valid1 = single_to[1];
      launch_valid3 = single_to[3];
    end
  end

  assign launch_load = next_valid | east_pair | east_single;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cross_valid1 <= 1'b0;
      cross_valid3 <= 1'b0;
      next_valid   <= 1'b0;
    end else begin
      cross_valid1 <= launch_valid1;
      cross_valid3 <= launch_valid3;
      next_valid   <= east_pair;
    end
  end

  dfe_clock_gate u_launch_gate (
    .clk         (clk_core),
    .enable      (launch_load),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    cross_kind <= launch_kind;
    cross_data <= launch_data;
  end

  dfe_clock_gate u_next_gate (
    .clk         (clk_core),
    .enable      (east_pair),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_select3 <= release_to[3];
    next_kind    <= neighbour_kind;
    next_data    <= fourth_word;
  end

  // Credits for the two-beat queues of partitions 1 and 3. A pair takes
  // both at release, so that its neighbour beat is never held back.
  logic [1:0] credit1_used;
  logic [1:0] credit3_used;

  logic queue_beat;

  assign queue_beat   = east_single & (single_kind != KIND_KERNEL);
  assign credit1_used = release_to[1] ? 2'd2 : 2'(queue_beat & single_to[1]);
  assign credit3_used = release_to[3] ? 2'd2 : 2'(queue_beat & single_to[3]);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      credit1 <= 2'd2;
      credit3 <= 2'd2;
    end else begin
      credit1 <= credit1 - credit1_used + 2'(credit_return1);
      credit3 <= credit3 - credit3_used + 2'(credit_return3);
    end
  end

  // ==========================================================================
  // Sequence entries
  // ==========================================================================

  // The packed west stream carries no partition flag, so a release to
  // partition 2 then has a code of its own for the scatter report.
  logic [2:0] sequence_next;
  logic       invalidate_written;
  logic       invalidate_code;

  // Every invalidate code between two view codes acts on the same view, so
  // only the first is written. The release order then never holds more than
  // two of them, however many link resets arrive while out_ready is low.
  assign invalidate_code = invalidate_push & ~invalidate_written;

  always_comb begin
    sequence_next = SEQUENCE_IDLE;
    if (PACKED_STREAM && release_to[2]) begin
      sequence_next = SEQUENCE_PARTITION2;
    end else if (release_to[0] | release_to[2]) begin
      sequence_next = SEQUENCE_WEST;
    end else if (release_to[1]) begin
      sequence_next = SEQUENCE_PARTITION1;
    end else if (release_to[3]) begin
      sequence_next = SEQUENCE_PARTITION3;
    end else if (marker_issue) begin
      sequence_next = SEQUENCE_VIEW;
    end else if (drain_start) begin
      sequence_next = SEQUENCE_DRAIN;
    end else if (invalidate_code) begin
      sequence_next = SEQUENCE_INVALIDATE;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      invalidate_written <= 1'b0;
    end else if (sequence_next == SEQUENCE_VIEW) begin
      invalidate_written <= 1'b0;
    end else if (invalidate_push) begin
      invalidate_written <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      east_sequence_code   <= SEQUENCE_IDLE;
      west_sequence_valid  <= 1'b0;
      west_sequence_select <= 1'b0;
    end else begin
      east_sequence_code   <= sequence_next;
      west_sequence_valid  <= release_to[0] | release_to[2];
      west_sequence_select <= release_to[2];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    (credit1 <= 2'd2) && (credit3 <= 2'd2));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    east_event |-> (mode != MODE_RUN));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    invalidate_push |-> !(release_pair || marker_issue || drain_start));

endmodule
