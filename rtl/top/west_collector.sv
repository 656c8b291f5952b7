// ============================================================================
// west_collector.sv : merges partitions 0 and 2 onto the west stream
// ============================================================================

module west_collector (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,

  input  logic             sequence_valid,
  input  logic             sequence_select,

  // Partitions 0 and 2, in that order
  input  logic [1:0]       result_valid,
  output logic [1:0]       result_ready,
  input  logic [1:0][66:0] result_data,

  output logic             stream_valid,
  output logic [22:0]      stream_data,
  input  logic             stream_credit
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

  // A result goes out in three beats of 23 bits, {0, partition 2, result}
  // from bit 0 up. The first beat leaves in the cycle after the result is
  // taken, and the next result may be taken in the cycle of a third beat.
  logic [1:0]  beat;
  logic [1:0]  credit;
  logic        serializer_free;
  logic [68:0] word;
  logic [45:0] hold;
  logic        stream_clk;
  logic        hold_clk;

  assign serializer_free = ~stream_valid | (beat == 2'd2);
  assign result_ready[0] = order_valid & ~order_select & serializer_free & (credit != 2'd0);
  assign result_ready[1] = order_valid & order_select & serializer_free & (credit != 2'd0);
  assign take            = |(result_valid & result_ready);
  assign word            = {1'b0, order_select, result_data[order_select]};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_valid <= 1'b0;
      beat         <= 2'd0;
      credit       <= 2'd2;
    end else begin
      credit <= credit - 2'(take) + 2'(stream_credit);
      if (take) begin
        stream_valid <= 1'b1;
        beat         <= 2'd0;
      end else if (stream_valid) begin
        stream_valid <= (beat != 2'd2);
        beat         <= beat + 2'd1;
      end
    end
  end

  dfe_clock_gate u_stream_gate (
    .clk         (clk_core),
    .enable      (take | (stream_valid & (beat != 2'd2))),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (take) begin
      stream_data <= word[22:0];
    end else if (beat == 2'd0) begin
      stream_data <= hold[22:0];
    end else begin
      stream_data <= hold[45:23];
    end
  end

  dfe_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= word[68:23];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Registers start at random values in gate-level runs, so the checks wait
  // for the first core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    if (!rst_core_n)
      checks_armed <= 1'b1;

  assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || !checks_armed)
    sequence_valid |-> (6'(write_pointer - read_pointer) < 6'(SEQUENCE_DEPTH)));

  assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || !checks_armed)
    credit <= 2'd2);

endmodule
