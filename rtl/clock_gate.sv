// =============================================================================
// clock_gate.sv : latch-based clock gate, mapped to ICGx1
// =============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Transparent while the clock is low, so the enable must settle before the
  // rising edge and cannot glitch the gated clock while it is high.
  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end

  assign gated_clk = clk && enable_latched;

endmodule
