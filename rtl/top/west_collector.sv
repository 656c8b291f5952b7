// ============================================================================
// west_collector.sv : merges partitions 0 and 2 onto the west stream
// ============================================================================

module west_collector #(
  parameter bit PACKED_STREAM = 1'b0,
  parameter int STREAM_WIDTH  = 23
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,

  input  logic             sequence_valid,
  input  logic             sequence_select,

  // Partitions 0 and 2, in that order
  input  logic [1:0]       result_valid,
  output logic [1:0]       result_ready,
  input  logic [1:0][66:0] result_data,

  output logic                    stream_valid,
  output logic [STREAM_WIDTH-1:0] stream_data,
  input  logic                    stream_credit
);

  localparam int SEQUENCE_DEPTH = 32;

  // ==========================================================================
  // Release order
  // ==========================================================================

  // One bit an entry, set for partition 2
  logic [SEQUENCE_DEPTH-1:0] order;
  logic [5:0]                write_pointer;
  logic [5:0]                read_pointer;
  logic                      order_valid;
  logic                      order_select;
  logic                      order_clk;
  logic                      take;

  dfe_clock_gate u_order_gate (
    .clk         (clk_core),
    .enable      (sequence_valid),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order[write_pointer[4:0]] <= sequence_select;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
    end else begin
      write_pointer <= write_pointer + 6'(sequence_valid);
      read_pointer  <= read_pointer + 6'(take);
    end
  end

  assign order_valid  = (write_pointer != read_pointer);
  assign order_select = order[read_pointer[4:0]];

  // ==========================================================================
  // Serializer
  // ==========================================================================

  // Each stream entry in the east merger has a credit here.
  localparam logic [1:0] CREDITS     = PACKED_STREAM ? 2'd3 : 2'd2;
  localparam int         HOLD_WIDTH  = PACKED_STREAM ? 61 : 46;

  logic [1:0]            beat;
  logic [1:0]            credit;
  logic                  start_result;
  logic                  serializer_free;
  logic [68:0]           word;
  logic [HOLD_WIDTH-1:0] hold;
  logic                  stream_enable;
  logic                  hold_enable;
  logic                  stream_clk;
  logic                  hold_clk;

  dfe_clock_gate u_stream_gate (
    .clk         (clk_core),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  dfe_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  if (!PACKED_STREAM) begin : g_beats
    // A result goes out in three beats of 23 bits, {0, partition 2, result}
    // from bit 0 up. The first beat leaves in the cycle after the result is
    // started, and the next result may start in the cycle of a third beat.
    logic        staged;
    logic [67:0] staged_word;
    logic        stage_load;
    logic        stage_clk;

    // A partition offers a result only in every other cycle, and the cycle of
    // a third beat comes once. The next result in release order therefore
    // waits in the stage register, so that it is at hand for that cycle.
    assign serializer_free = ~stream_valid | (beat == 2'd2);
    assign start_result    = serializer_free & (credit != 2'd0) & (staged | (order_valid & result_valid[order_select]));
    assign result_ready[0] = order_valid & ~order_select & (~staged | (serializer_free & (credit != 2'd0)));
    assign result_ready[1] = order_valid & order_select & (~staged | (serializer_free & (credit != 2'd0)));
    assign take            = |(result_valid & result_ready);
    assign stage_load      = take & (staged | ~start_result);
    assign word            = {1'b0, staged ? staged_word : {order_select, result_data[order_select]}};
    assign stream_enable   = start_result | (stream_valid & (beat != 2'd2));
    assign hold_enable     = start_result;

    dfe_clock_gate u_stage_gate (
      .clk         (clk_core),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      staged_word <= {order_select, result_data[order_select]};
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        stream_valid <= 1'b0;
        beat         <= 2'd0;
        credit       <= CREDITS;
        staged       <= 1'b0;
      end else begin
        credit <= credit - 2'(start_result) + 2'(stream_credit);
        staged <= stage_load | (staged & ~start_result);
        if (start_result) begin
          stream_valid <= 1'b1;
          beat         <= 2'd0;
        end else if (stream_valid) begin
          stream_valid <= (beat != 2'd2);
          beat         <= beat + 2'd1;
        end
      end
    end

    always_ff @(posedge stream_clk) begin
      if (start_result) begin
        stream_data <= word[22:0];
      end else if (beat == 2'd0) begin
        stream_data <= hold[22:0];
      end else begin
        stream_data <= hold[45:23];
      end
    end

    always_ff @(posedge hold_clk) begin
      hold <= word[68:23];
    end
  end else begin : g_packed
    // Results go out back to back in 28-bit beats, in frames of five results
    // in twelve beats (335 bits and a pad bit), so the beat that ends one
    // result of a frame also carries the first bits of the next. If no result
    // is at hand for that beat, its upper bits are padding and the stream
    // idles for one cycle, which tells the merger that the next result
    // starts a new frame.
    localparam logic [6:0] RESULT_BITS = 7'd67;
    localparam logic [6:0] BEAT_BITS   = 7'd28;
    localparam logic [2:0] LAST_SLOT   = 3'd4;

    // Bits of the current result not yet in a beat, and its place in the frame
    logic [6:0]  left;
    logic [2:0]  slot;
    logic        restart;
    logic        last_beat;
    logic        serializer_open;
    logic [2:0]  start_slot;
    logic [4:0]  start;
    logic [66:0] result;
    logic [27:0] beat_data;
    logic        staged;
    logic [66:0] staged_result;
    logic        stage_load;
    logic        stage_clk;

    assign last_beat       = (left != 7'd0) & (left <= BEAT_BITS);
    assign serializer_open = ((left == 7'd0) & ~restart) | (last_beat & (slot != LAST_SLOT));

    // A partition offers a result only in every other cycle, and the beat
    // that could carry a result's first bits comes once. The next result in
    // release order therefore waits in the stage register, so that it is at
    // hand for that beat.
    assign start_result    = serializer_open & (credit != 2'd0) & (staged | (order_valid & result_valid[order_select]));
    assign result_ready[0] = order_valid & ~order_select & (~staged | (serializer_open & (credit != 2'd0)));
    assign result_ready[1] = order_valid & order_select & (~staged | (serializer_open & (credit != 2'd0)));
    assign take            = |(result_valid & result_ready);
    assign stage_load      = take & (staged | ~start_result);
    assign result          = staged ? staged_result : result_data[order_select];
    assign start_slot      = (left == 7'd0) ? 3'd0 : slot + 3'd1;

    dfe_clock_gate u_stage_gate (
      .clk         (clk_core),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      staged_result <= result_data[order_select];
    end

    // First bit of a result within its first beat, by its place in the frame
    always_comb begin
      case (start_slot)
        3'd1:    start = 5'd11;
        3'd2:    start = 5'd22;
        3'd3:    start = 5'd5;
        3'd4:    start = 5'd16;
        default: start = 5'd0;
      endcase
    end

    assign beat_data     = ((left != 7'd0) ? hold[27:0] : 28'd0)
                         | (start_result ? 28'(result << start) : 28'd0);
    assign stream_enable = start_result | (left != 7'd0);
    assign hold_enable   = start_result | (left > BEAT_BITS);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        stream_valid <= 1'b0;
        credit       <= CREDITS;
        left         <= 7'd0;
        slot         <= 3'd0;
        restart      <= 1'b0;
        staged       <= 1'b0;
      end else begin
        credit       <= credit - 2'(start_result) + 2'(stream_credit);
        stream_valid <= start_result | (left != 7'd0);
        restart      <= last_beat & ~start_result & (slot != LAST_SLOT);
        staged       <= stage_load | (staged & ~start_result);
        if (start_result) begin
          left <= RESULT_BITS - BEAT_BITS + 7'(start);
          slot <= start_slot;
        end else if (left > BEAT_BITS) begin
          left <= left - BEAT_BITS;
        end else begin
          left <= 7'd0;
        end
      end
    end

    always_ff @(posedge stream_clk) begin
      stream_data <= beat_data;
    end

    always_ff @(posedge hold_clk) begin
      if (start_result) begin
        hold <= HOLD_WIDTH'(result >> (BEAT_BITS - 7'(start)));
      end else begin
        hold <= hold >> BEAT_BITS;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The beat width follows the stream format.
  initial begin
    assert (STREAM_WIDTH == (PACKED_STREAM ? 28 : 23));
  end

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    sequence_valid |-> (6'(write_pointer - read_pointer) < 6'(SEQUENCE_DEPTH)));

  // A credit comes back only for a result that took one.
  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    stream_credit |-> (credit != CREDITS || start_result));

endmodule
