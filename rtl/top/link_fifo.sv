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
  logic       read_pointer_clk;

  dfe_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk      (clk_core),
    .reset_n  (1'b1),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign core_write_zero = (write_gray_seen == 5'd0);
  assign read_next       = read_pointer + 5'd1;

  dfe_clock_gate u_read_pointer_gate (
    .clk         (clk_core),
    .enable      (read_pop | core_clear),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  // Gray codes of the next four places follow the pointer, for the
  // presence compares below.
  logic [4:1][4:0] ahead_gray;

  always_ff @(posedge read_pointer_clk) begin
    if (core_clear) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
      for (int place = 1; place < 5; place++) begin
        ahead_gray[place] <= to_gray(5'(place));
      end
    end else begin
      read_pointer <= read_next;
      read_gray    <= to_gray(read_next);
      for (int place = 1; place < 5; place++) begin
        ahead_gray[place] <= to_gray(read_next + 5'(place));
      end
    end
  end

  // Words present, compared in Gray code so that the synchronized pointer
  // needs no conversion. Place k holds a word unless the write pointer
  // stands k places or fewer ahead of the read pointer.
  logic [4:0] ahead;

  assign ahead[0] = (write_gray_seen == read_gray);

  for (genvar place = 1; place < 5; place++) begin : g_ahead
    assign ahead[place] = (write_gray_seen == ahead_gray[place]);
  end

  assign head_present   = ~core_stop & ~ahead[0];
  assign fourth_present = ~core_stop & ~|ahead;

  // Look-ahead copies of the head word and of the word four places behind
  // it, so that the decoder and the dealer start from registers. The words
  // cross to the core domain without synchronizers. A copy reloads at every
  // pop and while its word is absent, and it counts only once the word is
  // present. A word that turns present at a core edge was written more than
  // a core period before that edge, so the copy taken at that edge has
  // settled within the words' one-period bound.
  logic [DEPTH-1:0][51:0] shifted;
  logic [3:0]             fourth_index;
  logic [51:0]            head_next;
  logic [51:0]            fourth_next;
  logic                   head_load;
  logic                   fourth_load;
  logic                   head_clk;
  logic                   fourth_clk;

  // At a pop the copies take the next place. Each entry's view is shifted
  // ahead of the pointer mux, so that the pop never reaches its select.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_shifted
    assign shifted[entry] = read_pop ? memory[(entry + 1) % DEPTH] : memory[entry];
  end

  assign fourth_index = read_pointer[3:0] + 4'd4;
  assign head_next    = shifted[read_pointer[3:0]];
  assign fourth_next  = shifted[fourth_index];

  assign head_load   = read_pop | ahead[0];
  assign fourth_load = read_pop | (|ahead);

  dfe_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= head_next;
  end

  dfe_clock_gate u_fourth_gate (
    .clk         (clk_core),
    .enable      (fourth_load),
    .test_enable (scan_en),
    .gated_clk   (fourth_clk)
  );

  always_ff @(posedge fourth_clk) begin
    fourth_word <= fourth_next;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until a reset has cleared the read
  // side again. The first link reset is not late enough, since the link
  // clock can reach it before the core side has stopped.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || core_clear);

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || !checks_armed) read_pop |-> head_present);

  logic [4:0] write_seen;
  logic [4:0] count;

  assign write_seen = from_gray(write_gray_seen);
  assign count      = write_seen - read_pointer;

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || !checks_armed)
    !core_stop |-> (count <= 5'(DEPTH)));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || !checks_armed)
    !core_stop |-> (head_present == (count != 5'd0)));

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || !checks_armed)
    !core_stop |-> (fourth_present == (count > 5'd4)));

endmodule
