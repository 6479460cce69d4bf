// =============================================================================
// reset_sync.sv : reset port synchronizer with test bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic port_n,
  input  logic test_mode,
  output logic rst_n
);

  // ---------------------------------------------------------------------------
  // Asynchronous assertion, synchronous release
  // ---------------------------------------------------------------------------

  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge port_n) begin
    if (!port_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test bypass and retiming
  // ---------------------------------------------------------------------------

  // The two retiming flops carry no reset, so the domain reset leaves a plain
  // flop and its fanout tree is timed from the clock in both directions.
  logic selected_n;
  logic retime_stage1;
  logic retime_stage2;

  assign selected_n = test_mode ? port_n : release_stage2;

  always_ff @(posedge clk) begin
    retime_stage1 <= selected_n;
    retime_stage2 <= retime_stage1;
  end

  assign rst_n = retime_stage2;

endmodule
