// ============================================================================
// east_merger.sv : release-order merge and east end of the crossing bus
// ============================================================================

module east_merger #(
  parameter bit PACKED_STREAM = 1'b0,
  parameter int STREAM_WIDTH  = 23
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,

  input  logic             cross_valid1,
  input  logic             cross_valid3,
  input  logic [2:0]       cross_kind,
  input  logic [51:0]      cross_data,
  output logic             cross_ready1,
  output logic             cross_ready3,
  output logic [15:0]      estimate_data,

  input  logic                    stream_valid,
  input  logic [STREAM_WIDTH-1:0] stream_data,
  output logic                    stream_credit,

  input  logic [2:0]       sequence_code,

  // Partitions 1 and 3, in that order
  output logic [1:0]       bus_valid,
  input  logic [1:0]       bus_ready,
  output logic [1:0][2:0]  bus_kind,
  output logic [1:0][51:0] bus_data,
  input  logic [1:0]       result_valid,
  output logic [1:0]       result_ready,
  input  logic [1:0][66:0] result_data,

  output logic             report_valid,
  output logic [1:0]       report_partition,
  output logic [2:0]       report_tile,
  output logic [15:0]      report_top,
  output logic [15:0]      report_bottom,
  output logic             view_end,
  output logic             invalidate,
  input  logic             view_ready,
  output logic             kernel_write,
  output logic [3:0]       kernel_address,
  output logic [15:0]      kernel_value,
  input  logic             west_estimate_valid,
  input  logic [15:0]      west_estimate_value,
  input  logic [1:0]       east_estimate_valid,
  input  logic [19:0]      east_estimate_data,
  output logic [1:0]       east_estimate_ready,
  output logic             estimates_delivered,
  input  logic             update_done,

  output logic             push_valid,
  output logic [31:0]      push_data,
  input  logic             push_ready
);

  localparam logic [2:0] KIND_ESTIMATE = 3'd5;
  localparam logic [2:0] KIND_KERNEL   = 3'd7;

  localparam logic [2:0] SEQUENCE_WEST       = 3'd1;
  localparam logic [2:0] SEQUENCE_PARTITION1 = 3'd2;
  localparam logic [2:0] SEQUENCE_PARTITION3 = 3'd3;
  localparam logic [2:0] SEQUENCE_DRAIN      = 3'd4;
  localparam logic [2:0] SEQUENCE_VIEW       = 3'd5;
  localparam logic [2:0] SEQUENCE_INVALIDATE = 3'd6;
  localparam logic [2:0] SEQUENCE_PARTITION2 = 3'd7;

  localparam int SEQUENCE_DEPTH = 64;

  // ==========================================================================
  // Crossing bus capture
  // ==========================================================================

  // The bus arrives across the die, so it is registered here before any
  // decode. Kind 7 is a kernel write for the estimator and enters no queue.
  logic        capture_valid1;
  logic        capture_valid3;
  logic [2:0]  capture_kind;
  logic [51:0] capture_data;
  logic        capture_kernel;
  logic [1:0]  capture_beat;
  logic        capture_clk;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_valid1 <= 1'b0;
      capture_valid3 <= 1'b0;
    end else begin
      capture_valid1 <= cross_valid1;
      capture_valid3 <= cross_valid3;
    end
  end

  dfe_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (cross_valid1 | cross_valid3),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_kind <= cross_kind;
    capture_data <= cross_data;
  end

  assign capture_kernel  = (capture_kind == KIND_KERNEL);
  assign capture_beat[0] = capture_valid1 & ~capture_kernel;
  assign capture_beat[1] = capture_valid3 & ~capture_kernel;

  assign kernel_write   = (capture_valid1 | capture_valid3) & capture_kernel;
  assign kernel_address = capture_data[35:32];
  assign kernel_value   = capture_data[15:0];

  // ==========================================================================
  // East queues
  // ==========================================================================

  // Two beats a partition behind the capture register. With its queue empty
  // a captured beat drives the partition pins at once, so the capture
  // register adds no cycle. Estimates from the estimator are marked local
  // and return no credit to the west.
  logic [1:0] head_valid;
  logic [1:0] head_local;
  logic [1:0] tail_valid;
  logic [1:0] tail_local;
  logic [1:0] estimate_push;
  logic [1:0] credit_pop;

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  for (genvar queue = 0; queue < 2; queue++) begin : g_east_queue
    logic        direct;
    logic        head_pop;
    logic        capture_push;
    logic        push;
    logic [2:0]  push_kind;
    logic [51:0] push_data_word;
    logic        head_from_tail;
    logic        head_from_push;
    logic        tail_from_push;
    logic [2:0]  head_kind;
    logic [51:0] head_data;
    logic [2:0]  tail_kind;
    logic [51:0] tail_data;
    logic        head_clk;
    logic        tail_clk;

    assign direct       = capture_beat[queue] & ~head_valid[queue];
    assign head_pop     = head_valid[queue] & bus_ready[queue];
    assign capture_push = capture_beat[queue] & ~(direct & bus_ready[queue]);

    assign east_estimate_ready[queue] = ~tail_valid[queue] & ~capture_beat[queue];
    assign estimate_push[queue]       = east_estimate_valid[queue] & east_estimate_ready[queue];

    assign push           = capture_push | estimate_push[queue];
    assign push_kind      = capture_push ? capture_kind : KIND_ESTIMATE;
    assign push_data_word = capture_push ? capture_data : {32'd0, east_estimate_data};
    assign head_from_tail = head_pop & tail_valid[queue];
    assign head_from_push = push & (~head_valid[queue] | head_pop) & ~tail_valid[queue];
    assign tail_from_push = push & head_valid[queue] & (~head_pop | tail_valid[queue]);
    assign credit_pop[queue] = (head_pop & ~head_local[queue]) | (direct & bus_ready[queue]);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        head_valid[queue] <= 1'b0;
        head_local[queue] <= 1'b0;
        tail_valid[queue] <= 1'b0;
        tail_local[queue] <= 1'b0;
      end else begin
        head_valid[queue] <= head_from_push | head_from_tail | (head_valid[queue] & ~head_pop);
        tail_valid[queue] <= tail_from_push | (tail_valid[queue] & ~head_pop);
        if (head_from_tail) begin
          head_local[queue] <= tail_local[queue];
        end else if (head_from_push) begin
          head_local[queue] <= ~capture_push;
        end
        if (tail_from_push) begin
          tail_local[queue] <= ~capture_push;
        end
      end
    end

    dfe_clock_gate u_head_gate (
      .clk         (clk_core),
      .enable      (head_from_push | head_from_tail),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (head_from_tail) begin
        head_kind <= tail_kind;
        head_data <= tail_data;
      end else begin
        head_kind <= push_kind;
        head_data <= push_data_word;
      end
    end

    assign bus_valid[queue] = head_valid[queue] | capture_beat[queue];
    assign bus_kind[queue]  = head_valid[queue] ? head_kind : capture_kind;
    assign bus_data[queue]  = head_valid[queue] ? head_data : capture_data;

    dfe_clock_gate u_tail_gate (
      .clk         (clk_core),
      .enable      (tail_from_push),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_kind <= push_kind;
      tail_data <= push_data_word;
    end

    assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      push |-> !(head_valid[queue] && tail_valid[queue] && !head_pop));
  end

  assign estimates_delivered = ~|(head_valid & head_local) & ~|(tail_valid & tail_local);

  // ==========================================================================
  // West stream capture
  // ==========================================================================

  // Result entries, filled beat by beat. The collector holds a credit for
  // each and gets it back on stream_credit when the entry is merged.
  localparam int WORD_WIDTH = PACKED_STREAM ? 67 : 68;

  logic [1:0]            west_complete;
  logic [1:0][67:0]      west_entry;
  logic [1:0]            west_beat;
  logic                  west_write;
  logic                  west_read;
  logic                  west_merge;
  logic                  west_ready;
  logic [WORD_WIDTH-1:0] west_word;

  // Entries of the three-beat stream, whose last beat carries 22 bits and a
  // pad bit
  for (genvar entry = 0; entry < (PACKED_STREAM ? 0 : 2); entry++) begin : g_west_entry
    for (genvar field = 0; field < 3; field++) begin : g_field
      localparam int WIDTH = (field == 2) ? 22 : 23;

      logic             field_clk;
      logic [WIDTH-1:0] value;

      dfe_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (stream_valid & (west_write == 1'(entry)) & (west_beat == 2'(field))),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        value <= stream_data[WIDTH-1:0];
      end

      assign west_entry[entry][23*field +: WIDTH] = value;
    end
  end

  if (!PACKED_STREAM) begin : g_three_beats
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        west_beat     <= 2'd0;
        west_write    <= 1'b0;
        west_read     <= 1'b0;
        west_complete <= 2'b00;
        stream_credit <= 1'b0;
      end else begin
        stream_credit <= west_merge;
        if (stream_valid) begin
          west_beat <= (west_beat == 2'd2) ? 2'd0 : west_beat + 2'd1;
        end
        if (stream_valid & (west_beat == 2'd2)) begin
          west_write <= ~west_write;
        end
        if (west_merge) begin
          west_read <= ~west_read;
        end
        for (int entry = 0; entry < 2; entry++) begin
          if (stream_valid & (west_beat == 2'd2) & (west_write == 1'(entry))) begin
            west_complete[entry] <= 1'b1;
          end else if (west_merge & (west_read == 1'(entry))) begin
            west_complete[entry] <= 1'b0;
          end
        end
      end
    end

    assign west_ready = west_complete[west_read];
    assign west_word  = west_entry[west_read];

    assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      (stream_valid && west_beat == 2'd0) |-> !west_complete[west_write]);
  end else begin : g_packed
    // The collector packs results back to back in frames of five results in
    // twelve beats. A beat that ends a result also starts the next one of
    // the frame, unless the stream idles in the next cycle, and the frame
    // restarts after such an idle cycle and after its fifth result. Each
    // entry keeps the beats of its result as they came, and the result is
    // aligned by its start bit when it is merged.
    localparam logic [6:0] RESULT_BITS = 7'd67;
    localparam logic [6:0] BEAT_BITS   = 7'd28;
    localparam logic [2:0] LAST_SLOT   = 3'd4;

    logic [2:0]             complete;
    logic [2:0][3:0][27:0]  beats;
    logic [2:0][2:0]        entry_slot;
    logic [1:0]             write_entry;
    logic [1:0]             next_entry;
    logic [1:0]             read_entry;
    logic [1:0]             write_beat;
    logic [6:0]             left;
    logic [2:0]             slot;
    logic                   fresh;
    logic [6:0]             beat_left;
    logic [1:0]             beat_index;
    logic [2:0]             beat_slot;
    logic                   last_beat;
    logic                   head_beat;
    logic [111:0]           read_beats;
    logic [2:0]             read_slot;

    // A beat after an idle cycle, or after the end of a frame, starts a result
    assign fresh      = (left == 7'd0);
    assign beat_left  = fresh ? RESULT_BITS : left;
    assign beat_index = fresh ? 2'd0 : write_beat;
    assign beat_slot  = fresh ? 3'd0 : slot;
    assign last_beat  = stream_valid & (beat_left <= BEAT_BITS);
    assign next_entry = (write_entry == 2'd2) ? 2'd0 : write_entry + 2'd1;

    // The next result's first bits go to its entry only while that entry is
    // free. A taken result always has a free entry, so a skipped head is
    // padding.
    assign head_beat  = last_beat & (beat_slot != LAST_SLOT) & ~complete[next_entry];

    for (genvar entry = 0; entry < 3; entry++) begin : g_west_slots
      for (genvar index = 0; index < 4; index++) begin : g_beat
        logic beat_clk;
        logic beat_write;

        assign beat_write = stream_valid & (write_entry == 2'(entry)) & (beat_index == 2'(index))
                          | head_beat & (next_entry == 2'(entry)) & (index == 0);

        dfe_clock_gate u_gate (
          .clk         (clk_core),
          .enable      (beat_write),
          .test_enable (scan_en),
          .gated_clk   (beat_clk)
        );

        always_ff @(posedge beat_clk) begin
          beats[entry][index] <= stream_data;
        end
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        complete      <= 3'b000;
        entry_slot    <= '0;
        write_entry   <= 2'd0;
        read_entry    <= 2'd0;
        write_beat    <= 2'd0;
        left          <= 7'd0;
        slot          <= 3'd0;
        stream_credit <= 1'b0;
      end else begin
        stream_credit <= west_merge;
        if (west_merge) begin
          read_entry <= (read_entry == 2'd2) ? 2'd0 : read_entry + 2'd1;
        end
        for (int entry = 0; entry < 3; entry++) begin
          if (last_beat & (write_entry == 2'(entry))) begin
            complete[entry] <= 1'b1;
          end else if (west_merge & (read_entry == 2'(entry))) begin
            complete[entry] <= 1'b0;
          end
        end
        if (stream_valid & fresh) begin
          entry_slot[write_entry] <= 3'd0;
        end
        if (head_beat) begin
          entry_slot[next_entry] <= beat_slot + 3'd1;
        end
        if (last_beat) begin
          write_entry <= next_entry;
        end
        if (!stream_valid || (last_beat && beat_slot == LAST_SLOT)) begin
          left       <= 7'd0;
          slot       <= 3'd0;
          write_beat <= 2'd0;
        end else if (last_beat) begin
          left       <= RESULT_BITS - BEAT_BITS + beat_left;
          slot       <= beat_slot + 3'd1;
          write_beat <= 2'd1;
        end else begin
          left       <= beat_left - BEAT_BITS;
          slot       <= beat_slot;
          write_beat <= beat_index + 2'd1;
        end
      end
    end

    assign read_beats = beats[read_entry];
    assign read_slot  = entry_slot[read_entry];

    always_comb begin
      case (read_slot)
        3'd1:    west_word = read_beats[11 +: 67];
        3'd2:    west_word = read_beats[22 +: 67];
        3'd3:    west_word = read_beats[5 +: 67];
        3'd4:    west_word = read_beats[16 +: 67];
        default: west_word = read_beats[0 +: 67];
      endcase
    end

    assign west_ready = complete[read_entry];

    // The stream idles within a result only right after a beat that could
    // have started it, a result that did start there found its entry free,
    // and a fresh result needs a free entry too.
    assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      (!stream_valid && !fresh) |-> $past(last_beat));

    assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      (stream_valid && !fresh && $past(last_beat)) |-> $past(head_beat));

    assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      (stream_valid && fresh) |-> !complete[write_entry]);
  end

  // ==========================================================================
  // Release order
  // ==========================================================================

  logic [2:0]  sequence_capture;
  logic [SEQUENCE_DEPTH-1:0][2:0] order;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        order_valid;
  logic [2:0]  order_head;
  logic        order_pop;
  logic        order_write;

  assign order_write = (sequence_capture != 3'd0);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sequence_capture <= 3'd0;
      write_pointer    <= 7'd0;
      read_pointer     <= 7'd0;
    end else begin
      sequence_capture <= sequence_code;
      write_pointer    <= write_pointer + 7'(order_write);
      read_pointer     <= read_pointer + 7'(order_pop);
    end
  end

  for (genvar entry = 0; entry < SEQUENCE_DEPTH; entry++) begin : g_order
    logic       entry_clk;
    logic [2:0] code;

    dfe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (order_write & (write_pointer[5:0] == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      code <= sequence_capture;
    end

    assign order[entry] = code;
  end

  assign order_valid = (write_pointer != read_pointer);
  assign order_head  = order[read_pointer[5:0]];

  // ==========================================================================
  // East results
  // ==========================================================================

  // Partitions 1 and 3 offer a result in every other cycle only, so each has
  // an entry here that takes its next result as soon as it is offered. The
  // result is then at hand when its code reaches the head, and a result that
  // arrives on its turn goes straight through.
  logic [1:0]       east_head;
  logic [1:0]       east_ready;
  logic [1:0]       east_held;
  logic [1:0][66:0] east_result;
  logic [1:0]       partition_merge;

  assign east_head[0] = order_valid & (order_head == SEQUENCE_PARTITION1);
  assign east_head[1] = order_valid & (order_head == SEQUENCE_PARTITION3);

  for (genvar port = 0; port < 2; port++) begin : g_east_result
    logic        hold;
    logic        held_clk;
    logic [66:0] held_result;

    assign result_ready[port]    = ~east_held[port];
    assign east_ready[port]      = east_held[port] | result_valid[port];
    assign partition_merge[port] = east_head[port] & east_ready[port] & push_ready;
    assign hold                  = result_valid[port] & result_ready[port] & ~partition_merge[port];
    assign east_result[port]     = east_held[port] ? held_result : result_data[port];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        east_held[port] <= 1'b0;
      end else begin
        east_held[port] <= hold | (east_held[port] & ~partition_merge[port]);
      end
    end

    dfe_clock_gate u_held_gate (
      .clk         (clk_core),
      .enable      (hold),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_result <= result_data[port];
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic        drain_acknowledge;
  logic        merge;
  logic [66:0] merged;

  logic west_head;

  assign west_head          = (order_head == SEQUENCE_WEST) | (PACKED_STREAM & (order_head == SEQUENCE_PARTITION2));
  assign west_merge         = order_valid & west_head & west_ready & push_ready;
  assign drain_acknowledge  = order_valid & (order_head == SEQUENCE_DRAIN);
  assign view_end           = order_valid & (order_head == SEQUENCE_VIEW) & view_ready;
  assign invalidate         = order_valid & (order_head == SEQUENCE_INVALIDATE);
  assign merge              = west_merge | (|partition_merge);
  assign order_pop          = merge | drain_acknowledge | view_end | invalidate;

  always_comb begin
    if (partition_merge[0]) begin
      merged = east_result[0];
    end else if (partition_merge[1]) begin
      merged = east_result[1];
    end else begin
      merged = west_word[66:0];
    end
  end

  always_comb begin
    if (partition_merge[0]) begin
      report_partition = 2'd1;
    end else if (partition_merge[1]) begin
      report_partition = 2'd3;
    end else if (PACKED_STREAM) begin
      report_partition = {order_head == SEQUENCE_PARTITION2, 1'b0};
    end else begin
      report_partition = {west_word[WORD_WIDTH-1], 1'b0};
    end
  end

  assign push_valid    = merge;
  assign push_data     = merged[31:0];
  assign report_valid  = merge;
  assign report_tile   = merged[66:64];
  assign report_top    = merged[63:48];
  assign report_bottom = merged[47:32];

  // ==========================================================================
  // Return lines to the dealer
  // ==========================================================================

  // Events take the lines at once, and credits wait in a count. Only one
  // credit is returned a cycle, because 11 is the event code.
  logic       east_event;
  logic [1:0] pending1;
  logic [1:0] pending3;
  logic       available1;
  logic       available3;
  logic       send1;
  logic       send3;
  logic       estimate_clk;

  assign east_event = drain_acknowledge | west_estimate_valid | update_done;
  assign available1 = (pending1 != 2'd0) | credit_pop[0];
  assign available3 = (pending3 != 2'd0) | credit_pop[1];
  assign send1      = ~east_event & available1;
  assign send3      = ~east_event & ~available1 & available3;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending1     <= 2'd0;
      pending3     <= 2'd0;
      cross_ready1 <= 1'b0;
      cross_ready3 <= 1'b0;
    end else begin
      pending1     <= pending1 + 2'(credit_pop[0]) - 2'(send1);
      pending3     <= pending3 + 2'(credit_pop[1]) - 2'(send3);
      cross_ready1 <= east_event | send1;
      cross_ready3 <= east_event | send3;
    end
  end

  // Gates of registers with a reset stay open in reset, so that the reset
  // acts at a clock edge from any start state
  dfe_clock_gate u_estimate_gate (
    .clk         (clk_core),
    .enable      (west_estimate_valid | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      estimate_data <= 16'd0;
    end else begin
      estimate_data <= west_estimate_value;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The beat width follows the stream format.
  initial begin
    assert (STREAM_WIDTH == (PACKED_STREAM ? 28 : 23));
  end

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    order_write |-> (7'(write_pointer - read_pointer) < 7'(SEQUENCE_DEPTH)));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    $onehot0({drain_acknowledge, west_estimate_valid, update_done}));

endmodule
