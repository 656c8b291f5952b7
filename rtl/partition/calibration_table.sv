// ============================================================================
// calibration_table.sv : calibration node banks and window gather
// ============================================================================

module calibration_table (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic                  window_valid,
  input  logic [5:0]            window_start_x,
  input  logic [4:0]            window_start_y,
  input  logic                  calibration_write_valid,
  input  logic [10:0]           calibration_write_address,
  input  logic [31:0]           calibration_write_data,
  output logic [3:0][3:0][31:0] gather_data
);

  // ==========================================================================
  // Gather sequence
  // ==========================================================================
  // Phase 0 is the window_valid cycle (cycle 2 of a pair). Block g is read in
  // phase g and captured in phase g + 2, so it holds from cycle 5 + g.
  logic [5:1] gather_phase;
  logic       read_active;
  logic [1:0] read_block;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gather_phase <= '0;
    end else begin
      gather_phase <= {gather_phase[4:1], window_valid};
    end
  end

  assign read_active = window_valid | gather_phase[1] | gather_phase[2] | gather_phase[3];
  assign read_block  = {gather_phase[2] | gather_phase[3], gather_phase[1] | gather_phase[3]};

  // ==========================================================================
  // Bank addresses
  // ==========================================================================
  // Node (i, j) is in bank 2 * (i & 1) + (j & 1) at row i >> 1, column j >> 1.
  // The first even index of the window is (start + 1) >> 1 in row units and the
  // first odd index start >> 1, and block g adds one row or column to them.
  logic [3:0][5:0] row_index;
  logic [3:0][4:0] column_index;
  logic [3:0][8:0] read_address;
  logic [8:0]      write_address;
  logic [1:0]      write_bank;
  logic [3:0]      write_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      row_index[bank]    = window_start_x + {5'd0, ~bank[1]} + {4'd0, read_block[1], 1'b0};
      column_index[bank] = window_start_y + {4'd0, ~bank[0]} + {3'd0, read_block[0], 1'b0};
      read_address[bank] = {row_index[bank][5:1], column_index[bank][4:1]};
    end
  end

  assign write_address = {calibration_write_address[10:6], calibration_write_address[4:1]};
  assign write_bank    = {calibration_write_address[5], calibration_write_address[0]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_hit[bank] = calibration_write_valid && (write_bank == 2'(bank));
    end
  end

  // ==========================================================================
  // SRAM input registers
  // ==========================================================================
  // These registers have no asynchronous reset, so that no SRAM input moves
  // when the reset asserts. Enable and write are cleared through their D input
  // while the reset is low.
  logic [3:0]      memory_enable;
  logic [3:0]      memory_write;
  logic [3:0][8:0] memory_address;
  logic [31:0]     memory_write_data;
  logic            clock_address;
  logic            clock_write_data;

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk_core) begin
    for (int bank = 0; bank < 4; bank++) begin
      memory_enable[bank] <= rst_core_n & (read_active | write_hit[bank]);
      memory_write[bank]  <= rst_core_n & write_hit[bank];
    end
  end
  // verilator lint_on SYNCASYNCNET

  dfe_clock_gate u_gate_address (
    .clk         (clk_core),
    .enable      (read_active | calibration_write_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_address)
  );

  always_ff @(posedge clock_address) begin
    for (int bank = 0; bank < 4; bank++) begin
      memory_address[bank] <= calibration_write_valid ? write_address : read_address[bank];
    end
  end

  dfe_clock_gate u_gate_write_data (
    .clk         (clk_core),
    .enable      (calibration_write_valid),
    .test_enable (scan_en),
    .gated_clk   (clock_write_data)
  );

  always_ff @(posedge clock_write_data) begin
    memory_write_data <= calibration_write_data;
  end

  // ==========================================================================
  // Banks and capture registers
  // ==========================================================================
  logic [3:0][31:0] read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    dfe_sram_512x32 u_bank (
      .clk        (clk_core),
      .enable     (memory_enable[bank]),
      .write      (memory_write[bank]),
      .address    (memory_address[bank]),
      .write_data (memory_write_data),
      .read_data  (read_data[bank])
    );

    for (genvar block = 0; block < 4; block++) begin : g_capture
      logic        clock_capture;
      logic [31:0] captured;

      dfe_clock_gate u_gate_capture (
        .clk         (clk_core),
        .enable      (gather_phase[block + 2]),
        .test_enable (scan_en),
        .gated_clk   (clock_capture)
      );

      always_ff @(posedge clock_capture) begin
        captured <= read_data[bank];
      end

      assign gather_data[block][bank] = captured;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  // Table writes arrive only while no pair is in flight.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    calibration_write_valid |-> !(window_valid || (|gather_phase)));
  // verilator lint_on SYNCASYNCNET

endmodule
