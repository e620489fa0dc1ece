// ==========================================================================
// clock_gate.sv
// Latch-based clock gate
// ==========================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic latched_enable;

  // Transparent while the clock is low, so the enable cannot glitch the pulse
  always_latch begin
    if (!clk) begin
      latched_enable = enable | test_enable;
    end
  end

  assign gated_clk = clk & latched_enable;

endmodule
