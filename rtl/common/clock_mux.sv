// ==========================================================================
// clock_mux.sv
// Two-input clock multiplexer
// ==========================================================================

module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  // Behavioural model, replaced by a kit cell in synthesis
  assign clock_out = select ? clock1 : clock0;

endmodule
