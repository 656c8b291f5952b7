// ============================================================================
// result_output.sv : result queue and partition result port
// ============================================================================

module result_output (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        attenuation_valid,
  input  logic [2:0]  attenuation_tile,
  input  logic [15:0] attenuation_intensity_top,
  input  logic [15:0] attenuation_intensity_bottom,
  input  logic        interpolation_valid,
  input  logic [15:0] interpolation_first,
  input  logic [15:0] interpolation_second,
  input  logic        result_ready,
  output logic        result_valid,
  output logic [66:0] result_data,
  output logic        result_taken
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Port handshake
  // ==========================================================================
  // result_ready is captured by a register beside its pin, so a transfer is
  // seen one cycle after it took place. The port therefore offers its result
  // in every other cycle only, and it never offers in the cycle in which a
  // transfer may still be unseen. A result that is not taken is offered again
  // two cycles later, unchanged.
  logic ready_captured;
  logic offered;
  logic port_full;
  logic port_taken;

  assign port_taken = offered && ready_captured;

  // ==========================================================================
  // Queue pointers
  // ==========================================================================
  // An entry is reserved with the tile and intensities when the pair reaches
  // the back end, completed in order with its path lengths, and moved to the
  // port from the head. The pointers carry one wrap bit.
  logic [3:0] reserve_pointer;
  logic [3:0] complete_pointer;
  logic [3:0] head_pointer;
  logic       port_free;
  logic       entry_waiting;
  logic       port_load;
  logic       port_full_next;

  assign port_free      = !port_full || port_taken;
  assign entry_waiting  = complete_pointer != head_pointer;
  assign port_load      = port_free && (entry_waiting || interpolation_valid);
  assign port_full_next = port_load || (port_full && !port_taken);

  logic clock_reserve;
  logic clock_complete;
  logic clock_head;

  // Gates of registers with a reset stay open in reset, so that the reset
  // acts at a clock edge from any start state
  dfe_clock_gate u_gate_reserve (
    .clk         (clk_core),
    .enable      (attenuation_valid | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (clock_reserve)
  );

  always_ff @(posedge clock_reserve or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reserve_pointer <= '0;
    end else begin
      reserve_pointer <= reserve_pointer + 4'd1;
    end
  end

  dfe_clock_gate u_gate_complete (
    .clk         (clk_core),
    .enable      (interpolation_valid | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (clock_complete)
  );

  always_ff @(posedge clock_complete or negedge rst_core_n) begin
    if (!rst_core_n) begin
      complete_pointer <= '0;
    end else begin
      complete_pointer <= complete_pointer + 4'd1;
    end
  end

  dfe_clock_gate u_gate_head (
    .clk         (clk_core),
    .enable      (port_load | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (clock_head)
  );

  always_ff @(posedge clock_head or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_pointer <= '0;
    end else begin
      head_pointer <= head_pointer + 4'd1;
    end
  end

  // ==========================================================================
  // Queue entries
  // ==========================================================================
  logic [DEPTH-1:0][34:0] entry_sideband;
  logic [DEPTH-1:0][31:0] entry_result;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        clock_sideband;
    logic        clock_result;
    logic [34:0] sideband;
    logic [31:0] result;

    dfe_clock_gate u_gate_sideband (
      .clk         (clk_core),
      .enable      (attenuation_valid && reserve_pointer[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (clock_sideband)
    );

    always_ff @(posedge clock_sideband) begin
      sideband <= {attenuation_tile, attenuation_intensity_top, attenuation_intensity_bottom};
    end

    assign entry_sideband[entry] = sideband;

    dfe_clock_gate u_gate_result (
      .clk         (clk_core),
      .enable      (interpolation_valid && complete_pointer[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (clock_result)
    );

    always_ff @(posedge clock_result) begin
      result <= {interpolation_first, interpolation_second};
    end

    assign entry_result[entry] = result;
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================
  // With no completed entry waiting, a result that completes now goes to the
  // port in the same cycle.
  logic        clock_port;
  logic [66:0] port_next;

  always_comb begin
    if (entry_waiting) begin
      port_next = {entry_sideband[head_pointer[2:0]], entry_result[head_pointer[2:0]]};
    end else begin
      port_next = {entry_sideband[head_pointer[2:0]], interpolation_first, interpolation_second};
    end
  end

  dfe_clock_gate u_gate_port (
    .clk         (clk_core),
    .enable      (port_load | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (clock_port)
  );

  always_ff @(posedge clock_port or negedge rst_core_n) begin
    if (!rst_core_n) begin
      result_data <= '0;
    end else begin
      result_data <= port_next;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready_captured <= 1'b0;
      offered        <= 1'b0;
      port_full      <= 1'b0;
      result_valid   <= 1'b0;
    end else begin
      ready_captured <= result_ready;
      offered        <= result_valid;
      port_full      <= port_full_next;
      result_valid   <= port_full_next && !result_valid;
    end
  end

  // One credit returns in the cycle after each transfer.
  assign result_taken = port_taken;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  // The result credits keep at most eight pairs between the back end and the
  // port, so a reservation always finds a free entry.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    attenuation_valid |-> (4'(reserve_pointer - head_pointer) < 4'(DEPTH)));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    interpolation_valid |-> (complete_pointer != reserve_pointer));

  // An offer is never followed by another in the next cycle, and the port
  // holds its result until the transfer has been seen.
  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    result_valid |=> !result_valid);

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    (port_full && !port_taken) |=> $stable(result_data));
  // verilator lint_on SYNCASYNCNET

endmodule
