// ============================================================================
// stream_decoder.sv : control words, packet buffer and CRC check
// ============================================================================

module stream_decoder (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        head_present,
  input  logic [51:8] head_word,
  input  logic        run_enable,
  input  logic        flush,

  output logic        control_pop,
  output logic        marker_ready,

  output logic        packet_valid,
  output logic [3:0]  packet_mask,
  output logic [1:0]  packet_table,
  output logic [10:0] packet_start,
  output logic [4:0]  packet_count,
  output logic        packet_aligned,
  output logic [31:0] packet_word,
  input  logic        packet_shift,
  input  logic        packet_done
);

  localparam logic [2:0] TYPE_MARKER  = 3'd0;
  localparam logic [2:0] TYPE_HEADER  = 3'd1;
  localparam logic [2:0] TYPE_PAYLOAD = 3'd2;
  localparam logic [2:0] TYPE_CHECK   = 3'd3;

  localparam int BUFFER_DEPTH = 16;

  // CRC-16/CCITT over a 40-bit payload, most significant bit first
  function automatic logic [15:0] crc_serial(input logic [15:0] crc, input logic [39:0] data);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      feedback = value[15] ^ data[bit_index];
      value    = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    crc_serial = value;
  endfunction

  // Taps of one next-state bit over {state, data}, from the serial form
  // applied to each single set bit. The update is linear, so each bit of the
  // parallel form is one XOR over its taps.
  function automatic logic [55:0] crc_taps(input logic [3:0] next_bit);
    logic [15:0] value;
    for (int tap = 0; tap < 56; tap++) begin
      if (tap < 40) begin
        value = crc_serial(16'd0, 40'd1 << tap);
      end else begin
        value = crc_serial(16'd1 << (tap - 40), 40'd0);
      end
      crc_taps[tap] = value[next_bit];
    end
  endfunction

  // ==========================================================================
  // Word types
  // ==========================================================================

  logic        head_control;
  logic        head_pair;
  logic [2:0]  head_type;
  logic [39:0] payload;
  logic        take_header;
  logic        take_payload;
  logic        take_check;
  logic        take_reserved;

  assign head_control = head_present & head_word[11];
  assign head_pair    = head_present & ~head_word[11];
  assign head_type    = head_word[10:8];
  assign payload      = head_word[51:12];

  assign marker_ready = head_control & (head_type == TYPE_MARKER);
  assign control_pop  = run_enable & ~packet_valid & head_control & (head_type != TYPE_MARKER);

  assign take_header   = control_pop & (head_type == TYPE_HEADER);
  assign take_payload  = control_pop & (head_type == TYPE_PAYLOAD);
  assign take_check    = control_pop & (head_type == TYPE_CHECK);
  assign take_reserved = control_pop & head_type[2];

  // ==========================================================================
  // Open packet
  // ==========================================================================

  logic        packet_open;
  logic [4:0]  received;
  logic [4:0]  limit;
  logic        overrun;
  logic        accept_payload;
  logic        check_good;
  logic [15:0] crc;
  logic [3:0]  header_table;
  logic        header_clk;
  logic        progress_clk;

  // A count above 16 is refused at the 17th payload word, the buffer depth.
  assign limit          = (packet_count > 5'd16) ? 5'd16 : packet_count;
  assign overrun        = (received >= limit);
  assign accept_payload = take_payload & packet_open & ~overrun;

  assign check_good = (received == packet_count)
                    & (packet_count != 5'd0)
                    & (packet_count <= 5'd16)
                    & (crc == head_word[27:12])
                    & (header_table[3:2] == 2'b00)
                    & ((header_table[1:0] != 2'd0) | ~packet_count[0]);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      packet_open <= 1'b0;
    end else if (flush | head_pair | marker_ready) begin
      packet_open <= 1'b0;
    end else if (take_header) begin
      packet_open <= 1'b1;
    end else if (take_check | take_reserved | (take_payload & overrun)) begin
      packet_open <= 1'b0;
    end
  end

  // Gates of registers with a reset stay open in reset, so that the reset
  // acts at a clock edge from any start state
  dfe_clock_gate u_header_gate (
    .clk         (clk_core),
    .enable      (take_header | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      packet_mask  <= 4'd0;
      header_table <= 4'd0;
      packet_start <= 11'd0;
      packet_count <= 5'd0;
    end else begin
      packet_mask  <= payload[39:36];
      header_table <= payload[35:32];
      packet_start <= payload[26:16];
      packet_count <= payload[4:0];
    end
  end

  assign packet_table = header_table[1:0];

  dfe_clock_gate u_progress_gate (
    .clk         (clk_core),
    .enable      (take_header | accept_payload | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (progress_clk)
  );

  // A header starts the CRC from its seed.
  logic [15:0] crc_seed;
  logic [15:0] crc_next;

  assign crc_seed = take_header ? 16'hFFFF : crc;

  for (genvar next_bit = 0; next_bit < 16; next_bit++) begin : g_crc
    localparam logic [55:0] TAPS = crc_taps(4'(next_bit));

    assign crc_next[next_bit] = ^({crc_seed, payload} & TAPS);
  end

  always_ff @(posedge progress_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      received <= 5'd0;
      crc      <= 16'hFFFF;
    end else begin
      received <= take_header ? 5'd0 : received + 5'd1;
      crc      <= crc_next;
    end
  end

  // ==========================================================================
  // Accepted packet
  // ==========================================================================

  // Payload words enter at the top of a shift register. After the check the
  // buffer shifts on until word 0 reaches the bottom, while the dealer waits
  // for the pipeline to drain.
  logic [4:0]  align;
  logic        accept_packet;
  logic        align_shift;
  logic        buffer_shift;
  logic        align_clk;
  logic        buffer_clk;
  logic [31:0] buffer [BUFFER_DEPTH];

  assign accept_packet  = take_check & packet_open & check_good;
  assign align_shift    = packet_valid & (align != 5'd0);
  assign buffer_shift   = accept_payload | align_shift | packet_shift;
  assign packet_aligned = packet_valid & (align == 5'd0);
  assign packet_word    = buffer[0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      packet_valid <= 1'b0;
    end else if (accept_packet) begin
      packet_valid <= 1'b1;
    end else if (packet_done) begin
      packet_valid <= 1'b0;
    end
  end

  dfe_clock_gate u_align_gate (
    .clk         (clk_core),
    .enable      (accept_packet | align_shift | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      align <= 5'd0;
    end else if (accept_packet) begin
      align <= 5'd16 - packet_count;
    end else begin
      align <= align - 5'd1;
    end
  end

  dfe_clock_gate u_buffer_gate (
    .clk         (clk_core),
    .enable      (buffer_shift),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int entry = 0; entry < BUFFER_DEPTH - 1; entry++) begin
      buffer[entry] <= buffer[entry + 1];
    end
    buffer[BUFFER_DEPTH - 1] <= payload[31:0];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Registers start at random values in gate-level runs and take any state
  // in shift mode, so the checks are off until the next core reset.
  bit checks_armed = 1'b0;

  always @(posedge clk_core)
    checks_armed <= !scan_en && (checks_armed || !rst_core_n);

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    packet_shift |-> packet_aligned);

  assert property (@(posedge clk_core) disable iff (scan_en !== 1'b0 || rst_core_n !== 1'b1 || !checks_armed)
    accept_packet |-> !packet_valid);

endmodule
