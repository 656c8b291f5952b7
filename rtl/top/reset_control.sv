// ============================================================================
// reset_control.sv : reset synchronizers and combined FIFO reset
// ============================================================================

module reset_control (
  input  logic clk_core,
  input  logic clk_link,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic scan_mode,

  input  logic core_write_zero,
  input  logic link_read_zero,

  output logic core_reset_n,
  output logic link_reset_n,

  output logic link_request,
  output logic link_stop,
  output logic link_clear,
  output logic core_stop,
  output logic core_clear,
  output logic core_flush
);

  // ==========================================================================
  // Pin synchronizers
  // ==========================================================================

  // Both pins are sampled as data, so each reset asserts and releases on an
  // edge of its own clock. Bit 0 is the domain's own pin.
  logic [1:0] core_pins;
  logic [1:0] link_pins;

  dfe_sync #(.WIDTH(2)) u_core_pins (
    .clk      (clk_core),
    .reset_n  (1'b1),
    .data_in  ({rst_link_n, rst_core_n}),
    .data_out (core_pins)
  );

  dfe_sync #(.WIDTH(2)) u_link_pins (
    .clk      (clk_link),
    .reset_n  (1'b1),
    .data_in  ({rst_core_n, rst_link_n}),
    .data_out (link_pins)
  );

  // Scan bypass
  logic core_request;
  logic both_pins_n;

  assign both_pins_n  = rst_core_n | rst_link_n;
  assign core_reset_n = scan_mode ? rst_core_n : core_pins[0];
  assign link_reset_n = scan_mode ? rst_link_n : link_pins[0];
  assign core_request = scan_mode ? ~(rst_core_n & rst_link_n) : ~(&core_pins);
  assign link_request = scan_mode ? ~(rst_core_n & rst_link_n) : ~(&link_pins);

  // ==========================================================================
  // Handshake reset
  // ==========================================================================

  // The handshake registers start from a known state only when both pins are
  // low together, as at power-up. A reset of one pin runs the handshake.
  logic core_both_low;
  logic link_both_low;
  logic core_machine_reset_n;
  logic link_machine_reset_n;

  always_ff @(posedge clk_core) begin
    core_both_low <= ~(core_pins[0] | core_pins[1]);
  end

  always_ff @(posedge clk_link) begin
    link_both_low <= ~(link_pins[0] | link_pins[1]);
  end

  assign core_machine_reset_n = scan_mode ? both_pins_n : ~core_both_low;
  assign link_machine_reset_n = scan_mode ? both_pins_n : ~link_both_low;

  // ==========================================================================
  // Status crossing
  // ==========================================================================

  // Each side sends {epoch, cleared, stopped}. The epoch toggles at every new
  // reset request, so that a flag left over from the previous request is
  // never taken for an answer to the current one.
  logic core_cleared;
  logic core_epoch;
  logic link_cleared;
  logic link_epoch;
  logic [2:0] core_seen;
  logic [2:0] link_seen;

  dfe_sync #(.WIDTH(3)) u_link_status (
    .clk      (clk_core),
    .reset_n  (1'b1),
    .data_in  ({link_epoch, link_cleared, link_stop}),
    .data_out (core_seen)
  );

  dfe_sync #(.WIDTH(3)) u_core_status (
    .clk      (clk_link),
    .reset_n  (1'b1),
    .data_in  ({core_epoch, core_cleared, core_stop}),
    .data_out (link_seen)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic core_same_epoch;
  logic core_enter;
  logic core_join;
  logic core_leave;

  assign core_same_epoch = (core_seen[2] == core_epoch);
  assign core_enter      = ~core_stop & core_request;
  assign core_join       = core_stop & core_cleared & ~core_same_epoch;
  assign core_clear      = core_stop & ~core_cleared & core_seen[0] & core_same_epoch;
  assign core_leave      = core_stop & core_cleared & core_same_epoch & core_seen[1] & ~core_request & core_write_zero;

  always_ff @(posedge clk_core or negedge core_machine_reset_n) begin
    if (!core_machine_reset_n) begin
      core_stop    <= 1'b1;
      core_cleared <= 1'b0;
      core_epoch   <= 1'b0;
    end else if (core_enter) begin
      core_stop    <= 1'b1;
      core_cleared <= 1'b0;
      core_epoch   <= ~core_epoch;
    end else if (core_join) begin
      core_cleared <= 1'b0;
      core_epoch   <= ~core_epoch;
    end else if (core_clear) begin
      core_cleared <= 1'b1;
    end else if (core_leave) begin
      core_stop    <= 1'b0;
    end
  end

  // Flush in the first cycle with reads stopped
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_flush <= 1'b0;
    end else begin
      core_flush <= core_enter;
    end
  end

  // ==========================================================================
  // Link side
  // ==========================================================================

  logic link_same_epoch;
  logic link_enter;
  logic link_join;
  logic link_leave;

  assign link_same_epoch = (link_seen[2] == link_epoch);
  assign link_enter      = ~link_stop & link_request;
  assign link_join       = link_stop & link_cleared & ~link_same_epoch;
  assign link_clear      = link_stop & ~link_cleared & link_seen[0] & link_same_epoch;
  assign link_leave      = link_stop & link_cleared & link_same_epoch & link_seen[1] & ~link_request & link_read_zero;

  always_ff @(posedge clk_link or negedge link_machine_reset_n) begin
    if (!link_machine_reset_n) begin
      link_stop    <= 1'b1;
      link_cleared <= 1'b0;
      link_epoch   <= 1'b0;
    end else if (link_enter) begin
      link_stop    <= 1'b1;
      link_cleared <= 1'b0;
      link_epoch   <= ~link_epoch;
    end else if (link_join) begin
      link_cleared <= 1'b0;
      link_epoch   <= ~link_epoch;
    end else if (link_clear) begin
      link_cleared <= 1'b1;
    end else if (link_leave) begin
      link_stop    <= 1'b0;
    end
  end

endmodule
