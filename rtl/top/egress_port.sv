// ==========================================================================
// egress_port.sv
// East-edge egress register
// ==========================================================================

module egress_port
  import rob_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  input  logic                        out_ready,
  output logic                        out_valid,
  output logic [BEAT_WIDTH-1:0]       out_data,
  output logic [EGRESS_TAG_WIDTH-1:0] out_tag,

  input  logic                        head_valid,
  input  logic [BEAT_WIDTH-1:0]       head_data,
  input  logic [EGRESS_TAG_WIDTH-1:0] head_egress_tag,
  output logic                        pop,

  input  logic                        fifo_idle,
  output logic                        egress_idle
);

  localparam int SLICE_WIDTH = BEAT_WIDTH / SLICES;

  // out_ready arrives late in the cycle, so it meets one OR gate per copy
  // of out_valid and goes straight to the clock gate enables and the pop.
  logic [SLICES:0] valid_copy;
  logic [SLICES:0] load;
  logic            valid_next;

  for (genvar copy = 0; copy <= SLICES; copy++) begin : g_load
    assign load[copy] = out_ready | ~valid_copy[copy];
  end

  assign pop        = load[SLICES] & head_valid;
  assign valid_next = load[SLICES] ? head_valid : out_valid;

  // --------------------------------------------------------------------------
  // Egress register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_next;
    end
  end

  // Copies of out_valid for the enables, kept apart by synthesis
  for (genvar copy = 0; copy <= SLICES; copy++) begin : g_valid_copy
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy[copy] <= 1'b0;
      end else begin
        valid_copy[copy] <= valid_next;
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic slice_clock;

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (load[slice]),
      .test_enable (test_mode),
      .gated_clk   (slice_clock)
    );

    logic [SLICE_WIDTH-1:0] data_slice;

    always_ff @(posedge slice_clock) begin
      data_slice <= head_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
    end

    assign out_data[slice*SLICE_WIDTH +: SLICE_WIDTH] = data_slice;
  end

  logic tag_clock;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (load[SLICES]),
    .test_enable (test_mode),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    out_tag <= head_egress_tag;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign egress_idle = fifo_idle & ~out_valid;

endmodule
