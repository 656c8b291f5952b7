// ============================================================================
// link_fifo.sv : 16-word asynchronous input FIFO with look-ahead read
// ============================================================================

module link_fifo (
  input  logic        clk_link,
  input  logic        clk_core,
  input  logic        link_reset_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [51:0] in_data,

  input  logic        link_request,
  input  logic        link_stop,
  input  logic        link_clear,
  output logic        link_read_zero,

  input  logic        core_stop,
  input  logic        core_clear,
  output logic        core_write_zero,

  input  logic        read_pop,
  output logic        head_present,
  output logic [51:0] head_word,
  output logic        fourth_present,
  output logic [51:0] fourth_word
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    from_gray[4] = value[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      from_gray[bit_index] = from_gray[bit_index + 1] ^ value[bit_index];
    end
  endfunction

  logic [DEPTH-1:0][51:0] memory;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // The pointers have no asynchronous reset. They are cleared only by the
  // combined reset, once the other side is known to have stopped, so that
  // the far side never samples a pointer jump.
  logic [4:0] write_pointer;
  logic [4:0] write_gray;
  logic [4:0] write_next;
  logic [4:0] read_gray_seen;
  logic [4:0] read_seen;
  logic       write;
  logic       full_next;
  logic       ready_register;
  logic       write_pointer_clk;

  // The synchronized request gates the port directly, so in_ready is low
  // from the second clk_link edge after a reset pin falls.
  assign in_ready   = ready_register & ~link_request;
  assign write      = in_valid & in_ready;
  assign write_next = write_pointer + 5'(write);

  dfe_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk      (clk_link),
    .reset_n  (1'b1),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  assign read_seen      = from_gray(read_gray_seen);
  assign link_read_zero = (read_gray_seen == 5'd0);
  assign full_next      = (write_next[4] != read_seen[4]) & (write_next[3:0] == read_seen[3:0]);

  dfe_clock_gate u_write_pointer_gate (
    .clk         (clk_link),
    .enable      (write | link_clear),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (link_clear) begin
      write_pointer <= 5'd0;
      write_gray    <= 5'd0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
    end
  end

  always_ff @(posedge clk_link or negedge link_reset_n) begin
    if (!link_reset_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ~link_stop & ~link_request & ~full_next;
    end
  end

  // Words
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [51:0] word;

    dfe_clock_gate u_gate (
      .clk         (clk_link),
      .enable      (write & (write_pointer[3:0] == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_data;
    end

    assign memory[entry] = word;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [4:0] read_pointer;
  logic [4:0] read_gray;
  logic [4:0] read_next;
  logic [4:0] write_gray_seen;
  logic [4:0] write_seen;
  logic [4:0] count;
  logic [3:0] fourth_index;
  logic       read_pointer_clk;

  dfe_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk      (clk_core),
    .reset_n  (1'b1),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign write_seen      = from_gray(write_gray_seen);
  assign core_write_zero = (write_gray_seen == 5'd0);
  assign count           = write_seen - read_pointer;
  assign read_next       = read_pointer + 5'd1;

  dfe_clock_gate u_read_pointer_gate (
    .clk         (clk_core),
    .enable      (read_pop | core_clear),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (core_clear) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= to_gray(read_next);
    end
  end

  // Head word and the word four places behind it. The words cross to the
  // core domain without synchronizers, because an entry is read only after
  // its write pointer has passed the pointer synchronizer.
  assign fourth_index   = read_pointer[3:0] + 4'd4;
  assign head_present   = ~core_stop & (count != 5'd0);
  assign fourth_present = ~core_stop & (count > 5'd4);
  assign head_word      = memory[read_pointer[3:0]];
  assign fourth_word    = memory[fourth_index];

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk_core) read_pop |-> head_present);

  assert property (@(posedge clk_core) !core_stop |-> (count <= 5'(DEPTH)));

endmodule
