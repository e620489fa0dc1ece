// ==========================================================================
// fakeram7_256x32.v
// Simulation model of the fakeram7_256x32 macro
// ==========================================================================

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------
  localparam int FAULT_WIDTH = 32;
  localparam int FAULT_DEPTH = 256;

  `include "macro_fault.vh"

  // A write replaces the word and leaves rd_out unchanged
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= (memory[addr_in] & ~stuck_mask[addr_in]) | stuck_value[addr_in];
      end
    end
  end

endmodule
