// ==========================================================================
// ingress_port.sv
// West-edge skid register and tile beat count
// ==========================================================================

module ingress_port
  import rob_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  traffic_enable,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BEAT_WIDTH-1:0] in_data,
  input  logic [TAG_WIDTH-1:0]  in_tag,

  // copies [SLICES-1:0] enable the data slices, copy [SLICES] the control
  input  logic [SLICES:0]       stall,

  output logic                  port_valid,
  output logic [BEAT_WIDTH-1:0] port_data,
  output logic [3:0]            port_beat,
  output logic                  port_first,
  output logic [TAG_WIDTH-1:0]  port_tag,
  output logic                  port_idle
);

  localparam int SLICE_WIDTH = BEAT_WIDTH / SLICES;

  logic                  accept;
  logic                  stall_control;
  logic [3:0]            beat_count;
  logic                  count_first;

  logic                  skid_valid;
  logic [SLICES-1:0]     skid_copy;
  logic [SLICES-1:0]     skid_empty_copy;
  logic                  skid_valid_next;
  logic [BEAT_WIDTH-1:0] skid_data;
  logic [3:0]            skid_beat;
  logic                  skid_first;
  logic [TAG_WIDTH-1:0]  skid_tag;

  logic                  port_valid_next;
  logic                  port_tag_load;

  assign accept        = in_valid & in_ready;
  assign stall_control = stall[SLICES];
  assign count_first   = (beat_count == 4'd0);

  // --------------------------------------------------------------------------
  // Tile beat count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 4'd0;
    end else if (accept) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------
  // The skid samples the pins whenever it is empty and keeps the beat only
  // when one is accepted during a stall.
  always_comb begin
    if (skid_valid) begin
      skid_valid_next = stall_control;
    end else begin
      skid_valid_next = accept & stall_control;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // One copy of the skid valid and of its complement per data slice, kept
  // apart by synthesis
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_skid_copy
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_copy[slice]       <= 1'b0;
        skid_empty_copy[slice] <= 1'b1;
      end else begin
        skid_copy[slice]       <= skid_valid_next;
        skid_empty_copy[slice] <= ~skid_valid_next;
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_skid_slice
    logic slice_clock;

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (skid_empty_copy[slice]),
      .test_enable (test_mode),
      .gated_clk   (slice_clock)
    );

    logic [SLICE_WIDTH-1:0] skid_slice;

    always_ff @(posedge slice_clock) begin
      skid_slice <= in_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
    end

    assign skid_data[slice*SLICE_WIDTH +: SLICE_WIDTH] = skid_slice;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat  <= beat_count;
      skid_first <= count_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && count_first) begin
      skid_tag <= in_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= traffic_enable & ~skid_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  always_comb begin
    if (stall_control) begin
      port_valid_next = port_valid;
    end else begin
      port_valid_next = skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_port_slice
    logic slice_clock;

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (~stall[slice]),
      .test_enable (test_mode),
      .gated_clk   (slice_clock)
    );

    logic [SLICE_WIDTH-1:0] port_slice;

    // Both selects come straight from registers, so the mux maps to one
    // AND-OR gate per bit.
    always_ff @(posedge slice_clock) begin
      port_slice <= ({SLICE_WIDTH{skid_copy[slice]}} & skid_data[slice*SLICE_WIDTH +: SLICE_WIDTH])
                  | ({SLICE_WIDTH{skid_empty_copy[slice]}} & in_data[slice*SLICE_WIDTH +: SLICE_WIDTH]);
    end

    assign port_data[slice*SLICE_WIDTH +: SLICE_WIDTH] = port_slice;
  end

  always_ff @(posedge clk) begin
    if (!stall_control) begin
      if (skid_valid) begin
        port_beat  <= skid_beat;
        port_first <= skid_first;
      end else begin
        port_beat  <= beat_count;
        port_first <= count_first;
      end
    end
  end

  // Tag of the tile, loaded with its first beat
  assign port_tag_load = ~stall_control & (skid_valid ? skid_first : count_first);

  always_ff @(posedge clk) begin
    if (port_tag_load) begin
      if (skid_valid) begin
        port_tag <= skid_tag;
      end else begin
        port_tag <= in_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign port_idle = ~port_valid & ~skid_valid & count_first;

endmodule
