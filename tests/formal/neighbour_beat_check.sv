// ============================================================================
// neighbour_beat_check.sv : neighbour beat one cycle after its pair beat
// ============================================================================

module neighbour_beat_check (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        in_valid,
  input  logic [51:0] in_data,
  input  logic        out_ready,
  output logic [3:0]  neighbour_missed
);

  localparam logic [2:0] KIND_PAIR      = 3'd0;
  localparam logic [2:0] KIND_NEIGHBOUR = 3'd1;
  localparam logic [2:0] KIND_ABSENT    = 3'd2;

  // Cycles from a pair beat taken to its neighbour beat
  localparam int NEIGHBOUR_DELAY = 1;

  logic [3:0]       bus_valid;
  logic [3:0]       bus_ready;
  logic [3:0][2:0]  bus_kind;
  logic [3:0][51:0] bus_data;
  logic             core_reset_n;
  logic             read_pop;
  logic             head_present;
  logic [51:0]      head_word;
  logic             fourth_present;
  logic [51:0]      fourth_word;

  dfe_top u_top (
    .clk_link                   (clk_link),
    .in_valid                   (in_valid),
    .in_ready                   (),
    .in_data                    (in_data),
    .out_valid                  (),
    .out_ready                  (out_ready),
    .out_data                   (),
    .clk_core                   (clk_core),
    .rst_core_n                 (rst_core_n),
    .rst_link_n                 (rst_link_n),
    .scan_en                    (1'b0),
    .scan_mode                  (1'b0),
    .scan_in                    (20'd0),
    .scan_out                   (),
    .\u_partition0.bus_valid    (bus_valid[0]),
    .\u_partition0.bus_ready    (bus_ready[0]),
    .\u_partition0.bus_kind     (bus_kind[0]),
    .\u_partition0.bus_data     (bus_data[0]),
    .\u_partition1.bus_valid    (bus_valid[1]),
    .\u_partition1.bus_ready    (bus_ready[1]),
    .\u_partition1.bus_kind     (bus_kind[1]),
    .\u_partition1.bus_data     (bus_data[1]),
    .\u_partition2.bus_valid    (bus_valid[2]),
    .\u_partition2.bus_ready    (bus_ready[2]),
    .\u_partition2.bus_kind     (bus_kind[2]),
    .\u_partition2.bus_data     (bus_data[2]),
    .\u_partition3.bus_valid    (bus_valid[3]),
    .\u_partition3.bus_ready    (bus_ready[3]),
    .\u_partition3.bus_kind     (bus_kind[3]),
    .\u_partition3.bus_data     (bus_data[3]),
    .core_reset_n               (core_reset_n),
    .read_pop                   (read_pop),
    .head_present               (head_present),
    .head_word                  (head_word),
    .fourth_present             (fourth_present),
    .fourth_word                (fourth_word)
  );

  // Registers start at any value, so the check waits for the first reset.
  logic armed = 1'b0;

  always_ff @(posedge clk_core) begin
    armed <= armed | ~core_reset_n;
  end

  // Neighbour of the pair at the FIFO head, by the rule of the specification
  logic head_pair;
  logic neighbour_present;

  assign head_pair         = head_present & ~head_word[11];
  assign neighbour_present = (head_word[5:0] != 6'd63)
                           & fourth_present
                           & ~fourth_word[11]
                           & (fourth_word[10:9] == head_word[10:9])
                           & (fourth_word[8:6] == head_word[8:6])
                           & (fourth_word[5:0] == head_word[5:0] + 6'd1);

  // Each partition's last release, its pair beat and its neighbour beat
  logic [3:0] wrong_pair;
  logic [3:0] missed;

  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic                       released;
    logic                       taken;
    logic                       waiting;
    logic [NEIGHBOUR_DELAY-1:0] due;
    logic [51:0]                pair_word;
    logic [2:0]                 expected_kind;
    logic [51:0]                expected_word;
    logic                       expected_beat;

    assign released = read_pop & head_pair & (head_word[10:9] == 2'(partition));
    assign taken    = bus_valid[partition] & bus_ready[partition] & (bus_kind[partition] == KIND_PAIR);

    always_ff @(posedge clk_core or negedge core_reset_n) begin
      if (!core_reset_n) begin
        waiting <= 1'b0;
        due     <= '0;
      end else begin
        waiting <= released | (waiting & ~taken);
        due     <= NEIGHBOUR_DELAY'({due, taken});
      end
    end

    always_ff @(posedge clk_core) begin
      if (released) begin
        pair_word     <= head_word;
        expected_kind <= neighbour_present ? KIND_NEIGHBOUR : KIND_ABSENT;
        expected_word <= fourth_word;
      end
    end

    assign expected_beat = bus_valid[partition]
                         & (bus_kind[partition] == expected_kind)
                         & ((expected_kind == KIND_ABSENT) | (bus_data[partition] == expected_word));

    assign wrong_pair[partition] = taken & ~(waiting & (bus_data[partition] == pair_word));
    assign missed[partition]     = due[NEIGHBOUR_DELAY-1] & ~expected_beat;
  end

  // A core reset in the cycle after the pair beat resets the partition as
  // well, so no neighbour beat is asked for then.
  assign neighbour_missed = {4{armed & core_reset_n}} & (wrong_pair | missed);

endmodule
