// ==========================================================================
// bank_ram.sv
// Gated two-port bank with BIST port mux
// ==========================================================================

module bank_ram
  import rob_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_mode,

  // Functional ports
  input  logic                          write_enable,
  input  logic [BANK_ADDRESS_WIDTH-1:0] write_address,
  input  logic [BANK_WIDTH-1:0]         write_data,
  input  logic                          read_enable,
  input  logic [BANK_ADDRESS_WIDTH-1:0] read_address,
  output logic [BANK_WIDTH-1:0]         read_data,

  // BIST ports
  input  logic                          bist_select,
  input  logic                          bist_write_enable,
  input  logic [BANK_ADDRESS_WIDTH-1:0] bist_write_address,
  input  logic [BANK_WIDTH-1:0]         bist_write_data,
  input  logic                          bist_read_enable,
  input  logic [BANK_ADDRESS_WIDTH-1:0] bist_read_address
);

  // --------------------------------------------------------------------------
  // Port mux
  // --------------------------------------------------------------------------
  logic                          port_write_enable;
  logic [BANK_ADDRESS_WIDTH-1:0] port_write_address;
  logic [BANK_WIDTH-1:0]         port_write_data;
  logic                          port_read_enable;
  logic [BANK_ADDRESS_WIDTH-1:0] port_read_address;

  // Test mode holds both clock gates and both macro enables off
  assign port_write_enable  = (bist_select ? bist_write_enable : write_enable) & ~test_mode;
  assign port_write_address = bist_select ? bist_write_address : write_address;
  assign port_write_data    = bist_select ? bist_write_data    : write_data;
  assign port_read_enable   = (bist_select ? bist_read_enable : read_enable) & ~test_mode;
  assign port_read_address  = bist_select ? bist_read_address  : read_address;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic write_clock;
  logic read_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (port_write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (port_read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_clock)
  );

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (port_read_address),
    .ren_in    (port_read_enable),
    .rclk      (read_clock),
    .waddr_in  (port_write_address),
    .wen_in    (port_write_enable),
    .wclk      (write_clock),
    .wdata_in  (port_write_data),
    .wmask_in  ({BANK_WIDTH{1'b1}})
  );

endmodule
