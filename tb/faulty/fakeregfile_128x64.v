// ==========================================================================
// fakeregfile_128x64.v
// Register file model with a stuck-at-1 read bit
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

  localparam [6:0] FAULT_ADDRESS = 7'd1;

  reg [63:0] memory [0:127];

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, bit 0 of one word reads 1
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in] | {63'd0, raddr_in == FAULT_ADDRESS};
    end
  end

endmodule
