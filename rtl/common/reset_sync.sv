// ==========================================================================
// reset_sync.sv
// Reset synchronizer with test-mode bypass
// ==========================================================================

module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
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

  // Test mode takes the reset straight from the pin so that ATPG controls
  // it. With ASYNC_ASSERT the pin's fall reaches the domain at its next edge,
  // while the release still waits for the synchronized copy. The path from
  // the pin is timed by a maximum delay in the constraints.
  generate
    if (ASYNC_ASSERT) begin : g_async_assert
      assign rst_n = test_mode ? rst_n_pin : (rst_n_pin && rst_n_synchronized);
    end else begin : g_sync_assert
      assign rst_n = test_mode ? rst_n_pin : rst_n_synchronized;
    end
  endgenerate

endmodule
