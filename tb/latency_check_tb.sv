// ============================================================================
// latency_check_tb.sv : pair latency from the dealer's FIFO read
// ============================================================================

module latency_check_tb #(
  parameter int MULTIPLIERS = 6
);

  timeunit 1ns;
  timeprecision 1ps;

  dfe_top_tb #(.MULTIPLIERS(MULTIPLIERS)) bench ();

  // ==========================================================================
  // Settings
  // ==========================================================================

  int bound;
  int core_edge;
  int last_stall;
  int checked;
  int skipped;
  int worst;
  int failures;
  int release_edge [$];
  bit release_clean [$];

  initial begin
    if (!$value$plusargs("release_bound=%d", bound)) begin
      bound = 42;
    end
    core_edge = 0;
    last_stall = 0;
    checked = 0;
    skipped = 0;
    worst = 0;
    failures = 0;
  end

  // ==========================================================================
  // Release and output register
  // ==========================================================================

  // A release sampled at edge n is the FIFO read of cycle n. A load sampled at
  // edge m puts the result in the output register with out_valid high from
  // cycle m + 1. The bound holds only with out_ready high and no earlier
  // result waiting, so a result is judged only when out_ready was high at
  // every edge from the one before its release up to its load, and every
  // result still in flight at its release was judged too.
  function automatic bit unstalled(int released);
    return last_stall < released - 1;
  endfunction

  always @(posedge bench.clk_core) begin
    int released;
    int latency;
    bit clean;
    core_edge++;
    if (bench.out_ready !== 1'b1) begin
      last_stall = core_edge;
    end

    // Results in flight are lost in a core reset
    if (bench.dut.core_reset_n !== 1'b1) begin
      release_edge.delete();
      release_clean.delete();
    end
    else begin
      if (bench.dut.u_pair_dealer.release_pair === 1'b1) begin
        clean = 1;
        foreach (release_edge[k]) begin
          clean = clean && release_clean[k] && unstalled(release_edge[k]);
        end
        release_edge.push_back(core_edge);
        release_clean.push_back(clean);
      end
      if (bench.dut.u_output_stage.out_load === 1'b1) begin
        if (release_edge.size() == 0) begin
          failures++;
          $display("LATENCY FAIL: a result was loaded at core cycle %0d with no pair released", core_edge);
        end
        else begin
          released = release_edge.pop_front();
          clean = release_clean.pop_front();
          latency = core_edge + 1 - released;
          if (!clean || !unstalled(released)) begin
            skipped++;
          end
          else begin
            checked++;
            if (latency > worst) begin
              worst = latency;
            end
            if (latency > bound) begin
              failures++;
              $display("LATENCY FAIL: pair released in core cycle %0d reached the output register in cycle %0d, %0d cycles, bound %0d",
                       released, core_edge + 1, latency, bound);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    $display("FIGURE max_release_latency %0d", worst);
    $display("latency from release checked on %0d results, %0d skipped after a stalled output or behind one, bound %0d core cycles",
             checked, skipped, bound);
    if (checked == 0) begin
      $display("LATENCY FAIL: no result was checked");
    end
    else if (failures == 0) begin
      $display("LATENCY PASS");
    end
    else begin
      $display("LATENCY FAIL: %0d results over the bound", failures);
    end
  end

endmodule
