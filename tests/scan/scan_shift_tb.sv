// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter string LEVEL = "partition";

  localparam int  CHAINS       = (LEVEL == "top") ? 20 : 4;
  localparam real PERIOD_NS    = 40.0;
  localparam int  MARGIN       = 256;
  localparam int  SHOWN_ERRORS = 4;

  logic              clk_core;
  logic              clk_link;
  logic              rst_core_n;
  logic              rst_link_n;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Functional inputs are held at 0, since every flop loads from its chain.
  if (LEVEL == "top") begin : g_top
    dfe_top dut (
      .clk_core   (clk_core),
      .clk_link   (clk_link),
      .rst_core_n (rst_core_n),
      .rst_link_n (rst_link_n),
      .in_valid   (1'b0),
      .in_data    (52'd0),
      .in_ready   (),
      .out_valid  (),
      .out_ready  (1'b0),
      .out_data   (),
      .scan_en    (scan_en),
      .scan_mode  (scan_mode),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end else begin : g_partition
    dfe_partition dut (
      .clk_core     (clk_core),
      .rst_core_n   (rst_core_n),
      .bus_valid    (1'b0),
      .bus_ready    (),
      .bus_kind     (3'd0),
      .bus_data     (52'd0),
      .result_valid (),
      .result_ready (1'b0),
      .result_data  (),
      .scan_en      (scan_en),
      .scan_mode    (scan_mode),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    clk_link = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk_core = ~clk_core;
      clk_link = ~clk_link;
    end
  end

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int chain_length   [CHAINS];
  bit chain_inverted [CHAINS];

  task automatic read_chains();
    string path;
    string line;
    int    handle;
    int    chain;
    int    length;
    int    inverted;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL no chain table (+chains=FILE)");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN FAIL chain table %s cannot be read", path);
    end
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, length, inverted) != 3) begin
        $fatal(1, "SCAN FAIL unreadable line in %s: %s", path, line);
      end
      if (chain < 0 || chain >= CHAINS || length < 1 || seen[chain]) begin
        $fatal(1, "SCAN FAIL bad line in %s: %s", path, line);
      end
      seen[chain]           = 1'b1;
      chain_length[chain]   = length;
      chain_inverted[chain] = inverted[0];
    end
    $fclose(handle);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $fatal(1, "SCAN FAIL chain %0d is missing from %s", chain, path);
      end
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own 32-bit LFSR stream, so that a chain which reads
  // another chain's data, or shifts one place too many or too few, is seen.
  bit pattern [CHAINS][$];

  task automatic make_patterns(int bits);
    logic [31:0] lfsr;

    foreach (pattern[chain]) begin
      lfsr = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
      for (int index = 0; index < bits; index++) begin
        pattern[chain].push_back(lfsr[0]);
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'hA300_0001 : 32'h0);
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // scan_in changes and scan_out is sampled at falling edges. The bit set up
  // before rising edge n is in the last flop of a chain of length L after
  // rising edge n + L - 1, so it is read at the falling edge that follows.
  int compared [CHAINS];
  int wrong    [CHAINS];
  int unknown  [CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;
    int offset;
    bit expected;

    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;

    read_chains();
    longest = 0;
    foreach (chain_length[chain]) begin
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    cycles = longest + MARGIN;
    make_patterns(cycles + 1);

    @(negedge clk_core);
    foreach (pattern[chain]) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge clk_core);
      foreach (pattern[chain]) begin
        offset = edge_index - chain_length[chain] + 1;
        if (offset >= 0) begin
          expected = pattern[chain][offset] ^ chain_inverted[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (wrong[chain] + unknown[chain] <= SHOWN_ERRORS) begin
              $display("chain %0d bit %0d after edge %0d: unknown, expected %0d",
                       chain, offset, edge_index, expected);
            end
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] + unknown[chain] <= SHOWN_ERRORS) begin
              $display("chain %0d bit %0d after edge %0d: read %0d, expected %0d",
                       chain, offset, edge_index, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
    end

    // Summary
    failed = 0;
    foreach (chain_length[chain]) begin
      $display("chain %2d  length %5d  compared %5d  wrong %5d  unknown %5d",
               chain, chain_length[chain], compared[chain], wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || unknown[chain] != 0 || compared[chain] < MARGIN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains of %s", failed, CHAINS, LEVEL);
    end else begin
      $display("SCAN PASS %0d chains of %s, %0d shift cycles", CHAINS, LEVEL, cycles);
    end
    $finish;
  end

endmodule
