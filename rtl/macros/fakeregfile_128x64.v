// ==========================================================================
// fakeregfile_128x64.v
// Simulation model of the 128x64 two-port register file
// ==========================================================================

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wen_in,
  wclk,
  wdata_in,
  wmask_in
);

  output reg  [63:0] rdata_out;
  input  wire [6:0]  raddr_in;
  input  wire        ren_in;
  input  wire        rclk;
  input  wire [6:0]  waddr_in;
  input  wire        wen_in;
  input  wire        wclk;
  input  wire [63:0] wdata_in;
  input  wire [63:0] wmask_in;

  reg [63:0] memory [0:127];

  // --------------------------------------------------------------------------
  // Fault injection
  // --------------------------------------------------------------------------
  localparam int FAULT_WIDTH = 64;
  localparam int FAULT_DEPTH = 128;

  `include "macro_fault.vh"

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, output held while not reading
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~stuck_mask[raddr_in]) | stuck_value[raddr_in];
    end
  end

endmodule
