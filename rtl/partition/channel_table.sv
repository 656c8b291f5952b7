// ============================================================================
// channel_table.sv : per-channel offset and gain SRAM
// ============================================================================

module channel_table (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        read_launch,
  input  logic [8:0]  read_channel,

  input  logic        write_valid,
  input  logic [8:0]  write_entry,
  input  logic [63:0] write_data,

  output logic [63:0] read_data
);

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // A launch reads the pair's own channel and, in the next cycle, channel + 1
  // for its right neighbour.
  logic second_read;
  logic access_read;
  logic access_write;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      second_read <= 1'b0;
    end else begin
      second_read <= read_launch;
    end
  end

  assign access_read  = read_launch | second_read;
  assign access_write = write_valid & ~access_read;

  // ==========================================================================
  // SRAM input registers
  // ==========================================================================

  // No asynchronous reset here: enable and write are cleared through their D
  // inputs while rst_core_n is low, so no macro input moves between clock
  // edges when the reset asserts and the contents survive it.
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic        address_clk;
  logic        data_clk;

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk_core) begin
    sram_enable <= rst_core_n & (access_read | write_valid);
    sram_write  <= rst_core_n & access_write;
  end
  // verilator lint_on SYNCASYNCNET

  dfe_clock_gate u_address_gate (
    .clk         (clk_core),
    .enable      (access_read | write_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (read_launch) begin
      sram_address <= read_channel;
    end else if (second_read) begin
      sram_address <= sram_address + 9'd1;
    end else begin
      sram_address <= write_entry;
    end
  end

  dfe_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (access_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sram_write_data <= write_data;
  end

  dfe_sram_512x64 u_sram (
    .clk        (clk_core),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic read_returning;
  logic capture_clk;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= sram_enable & ~sram_write;
    end
  end

  dfe_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (read_returning),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_read_data;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  // Table writes arrive only while no pair is in flight.
  // verilator lint_off SYNCASYNCNET
  property write_not_during_read;
    @(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
      write_valid |-> !access_read;
  endproperty

  assert property (write_not_during_read);
  // verilator lint_on SYNCASYNCNET

endmodule
