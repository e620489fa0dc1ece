// ==========================================================================
// test_clocking.sv
// Shift clock divider, clock muxes and reset synchronizers
// ==========================================================================

module test_clocking (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       test_clk,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,
  input  logic       test_mode,
  output logic       top_core_clk,
  output logic       top_fabric_clk,
  output logic [3:0] partition_clk,
  output logic       core_reset_n,
  output logic       fabric_reset_n,
  output logic [3:0] partition_rst_n
);

  // ------------------------------------------------------------------------
  // Shift clock divider
  // ------------------------------------------------------------------------

  logic       test_mode_synchronized;
  logic [1:0] divider;
  logic [3:0] shift_clock;

  synchronizer #(
    .WIDTH (1)
  ) u_test_mode_sync (
    .clk (test_clk),
    .d   (test_mode),
    .q   (test_mode_synchronized)
  );

  // Johnson counter 00, 01, 11, 10
  always_ff @(posedge test_clk) begin
    if (!test_mode_synchronized) begin
      divider <= 2'b00;
    end else begin
      divider[0] <= ~divider[1];
      divider[1] <= divider[0];
    end
  end

  // The generated clocks are defined on these gates, because a divider
  // register output also feeds the counter itself
  clock_gate u_shift_clock0 (
    .clk         (divider[0]),
    .enable      (1'b1),
    .test_enable (1'b1),
    .gated_clk   (shift_clock[0])
  );

  clock_gate u_shift_clock1 (
    .clk         (divider[1]),
    .enable      (1'b1),
    .test_enable (1'b1),
    .gated_clk   (shift_clock[1])
  );

  clock_gate u_shift_clock2 (
    .clk         (~divider[0]),
    .enable      (1'b1),
    .test_enable (1'b1),
    .gated_clk   (shift_clock[2])
  );

  clock_gate u_shift_clock3 (
    .clk         (~divider[1]),
    .enable      (1'b1),
    .test_enable (1'b1),
    .gated_clk   (shift_clock[3])
  );

  // ------------------------------------------------------------------------
  // Clock muxes
  // ------------------------------------------------------------------------

  clock_mux u_core_mux_top (
    .clock0    (core_clk),
    .clock1    (shift_clock[0]),
    .select    (test_mode),
    .clock_out (top_core_clk)
  );

  clock_mux u_core_mux_partition0 (
    .clock0    (core_clk),
    .clock1    (shift_clock[0]),
    .select    (test_mode),
    .clock_out (partition_clk[0])
  );

  clock_mux u_core_mux_partition1 (
    .clock0    (core_clk),
    .clock1    (shift_clock[1]),
    .select    (test_mode),
    .clock_out (partition_clk[1])
  );

  clock_mux u_core_mux_partition2 (
    .clock0    (core_clk),
    .clock1    (shift_clock[2]),
    .select    (test_mode),
    .clock_out (partition_clk[2])
  );

  clock_mux u_core_mux_partition3 (
    .clock0    (core_clk),
    .clock1    (shift_clock[3]),
    .select    (test_mode),
    .clock_out (partition_clk[3])
  );

  clock_mux u_fabric_mux (
    .clock0    (fabric_clk),
    .clock1    (shift_clock[0]),
    .select    (test_mode),
    .clock_out (top_fabric_clk)
  );

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  reset_sync u_core_reset_sync (
    .clk       (top_core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  // The AHB-Lite master is reset by the same pin, so the slave must stop
  // taking the bus at the fall rather than two edges later
  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_fabric_reset_sync (
    .clk       (top_fabric_clk),
    .rst_n_pin (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n     (fabric_reset_n)
  );

  // One register for each partition, placed beside it. Keep stops
  // synthesis from merging the four equal registers.
  (* keep *) logic partition_reset0;
  (* keep *) logic partition_reset1;
  (* keep *) logic partition_reset2;
  (* keep *) logic partition_reset3;

  always_ff @(posedge top_core_clk) begin
    partition_reset0 <= core_reset_n;
    partition_reset1 <= core_reset_n;
    partition_reset2 <= core_reset_n;
    partition_reset3 <= core_reset_n;
  end

  assign partition_rst_n = {partition_reset3, partition_reset2, partition_reset1, partition_reset0};

endmodule
