// ==========================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_n_synchronized;

  synchronizer #(
    .WIDTH (1)
  ) u_synchronizer (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_synchronized)
  );

  // Test mode takes the reset straight from the pin so that ATPG controls it
  assign rst_n = test_mode ? rst_n_pin : rst_n_synchronized;

endmodule
