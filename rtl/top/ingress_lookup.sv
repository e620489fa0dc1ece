// ==========================================================================
// ingress_lookup.sv
// Descriptor and schedule lookup stages of the ingress
// ==========================================================================

module ingress_lookup
  import rob_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // copies [SLICES-1:0] and [2*SLICES-1:SLICES] enable the data slices of the
  // two stages, copy [2*SLICES] the control
  input  logic [2*SLICES:0]           stall,

  input  logic                        port_valid,
  input  logic [BEAT_WIDTH-1:0]       port_data,
  input  logic [3:0]                  port_beat,
  input  logic                        port_first,
  input  logic [TAG_WIDTH-1:0]        port_tag,
  input  logic                        port_idle,

  output logic                        descriptor_lookup_enable,
  output logic [7:0]                  descriptor_lookup_index,
  // Fields that only software reads are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 descriptor_data,
  output logic                        schedule_lookup_enable,
  output logic [7:0]                  schedule_lookup_index,
  input  logic [63:0]                 schedule_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                        descriptor_valid,
  output logic [1:0]                  descriptor_partition,
  output logic                        descriptor_first,
  output logic                        schedule_valid,
  output logic [BEAT_WIDTH-1:0]       schedule_beat_data,
  output logic [3:0]                  schedule_beat,
  output logic                        schedule_first,

  output logic [DIGIT_WIDTH-1:0]      tile_digit,
  output logic [SLOT_WIDTH-1:0]       tile_slot,
  output logic [LIMB_WIDTH-1:0]       tile_limb,
  output logic [EGRESS_TAG_WIDTH-1:0] tile_egress_tag,
  output logic [LIMB_WIDTH-1:0]       tile_limbs,
  output logic                        lookup_idle
);

  localparam int SLICE_WIDTH = BEAT_WIDTH / SLICES;

  logic                  stall_control;
  logic [3:0]            descriptor_beat;
  logic [BEAT_WIDTH-1:0] descriptor_beat_data;

  assign stall_control = stall[2*SLICES];

  // --------------------------------------------------------------------------
  // Table reads
  // --------------------------------------------------------------------------
  // Each table is read as a tile's first beat enters the stage, and the table
  // wrapper holds the entry until the next tile's first beat does the same.
  assign descriptor_lookup_enable = port_valid & port_first & ~stall_control;
  assign descriptor_lookup_index  = port_tag;
  assign schedule_lookup_enable   = descriptor_valid & descriptor_first & ~stall_control;
  assign schedule_lookup_index    = descriptor_data[7:0];

  // --------------------------------------------------------------------------
  // Entry fields
  // --------------------------------------------------------------------------
  assign tile_digit      = descriptor_data[7:0];
  assign tile_slot       = descriptor_data[10:8];
  assign tile_limb       = descriptor_data[13:12];
  assign tile_egress_tag = schedule_data[15:0];
  assign tile_limbs      = schedule_data[33:32];

  // --------------------------------------------------------------------------
  // Descriptor stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
    end else if (!stall_control) begin
      descriptor_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_control) begin
      descriptor_beat  <= port_beat;
      descriptor_first <= port_first;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_descriptor_slice
    logic slice_clock;

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (~stall[slice]),
      .test_enable (test_mode),
      .gated_clk   (slice_clock)
    );

    logic [SLICE_WIDTH-1:0] data_slice;

    always_ff @(posedge slice_clock) begin
      data_slice <= port_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
    end

    assign descriptor_beat_data[slice*SLICE_WIDTH +: SLICE_WIDTH] = data_slice;
  end

  assign descriptor_partition = descriptor_beat[1:0];

  // --------------------------------------------------------------------------
  // Schedule stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_valid <= 1'b0;
    end else if (!stall_control) begin
      schedule_valid <= descriptor_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_control) begin
      schedule_beat  <= descriptor_beat;
      schedule_first <= descriptor_first;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_schedule_slice
    logic slice_clock;

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (~stall[SLICES+slice]),
      .test_enable (test_mode),
      .gated_clk   (slice_clock)
    );

    logic [SLICE_WIDTH-1:0] data_slice;

    always_ff @(posedge slice_clock) begin
      data_slice <= descriptor_beat_data[slice*SLICE_WIDTH +: SLICE_WIDTH];
    end

    assign schedule_beat_data[slice*SLICE_WIDTH +: SLICE_WIDTH] = data_slice;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign lookup_idle = port_idle & ~descriptor_valid & ~schedule_valid;

endmodule
